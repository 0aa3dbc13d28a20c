# ============================================================================
# top.mk : marlin_iwb floorplan, power grid and placement
# ============================================================================

TOP_FLOW          := flow/marlin_iwb
TOP_SDC           := constraints/marlin_iwb_func.sdc
TOP_THREADS       := 4
SRAM_VIEWS        := build/views/fakeram7_64x256.lib build/views/fakeram7_64x28.lib
TOP_PORT_VIEWS    := $(PORT)/views/iwb_port.lef $(PORT)/views/iwb_port_SS.lib
TOP_SCRIPTS       := $(TOP_FLOW)/libraries.tcl $(TOP_FLOW)/outline.tcl

.PHONY: floorplan-top place-top report-top congestion-top clean-top

# Stage sessions
# The partition enters as its abstract and slow-corner model, the SRAMs as
# the kit's LEF and the Liberty copies without power groups.
TOP_ENV           := FLOW_HOME=$(FLOW_HOME) FLOW_DIR=$(TOP_FLOW) BUILD_DIR=$(TOP) \
                     NETLIST=$(TOP)/1_synth.v TOP_SDC=$(TOP_SDC) TOP_VT="LVT RVT SLVT" \
                     SRAM_LEFS="$(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x256.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x28.lef" \
                     SRAM_LIBS="$(SRAM_VIEWS)" PORT_LEF=$(PORT)/views/iwb_port.lef \
                     PORT_LIB=$(PORT)/views/iwb_port_SS.lib NUM_CORES=$(TOP_THREADS)

top_stage = mkdir -p $(TOP)/logs $(TOP)/reports && \
            $(TOP_ENV) openroad -no_init -threads $(TOP_THREADS) -exit $(TOP_FLOW)/$(1).tcl 2>&1 | tee $(TOP)/logs/$(1).log

# Pictures need the GUI's renderer, without a display
top_image = mkdir -p $(TOP)/logs $(TOP)/reports && \
            IMAGE_DB=$(1) IMAGE_PNG=$(abspath $(2)) QT_QPA_PLATFORM=offscreen \
            openroad -no_init -gui -exit $(TOP_FLOW)/image.tcl 2>&1 | tee $(TOP)/logs/$(notdir $(basename $(2))).log

# Run-time SRAM views
$(SRAM_VIEWS) &: scripts/sram_views.tcl
	tclsh scripts/sram_views.tcl build/views

$(TOP)/1_synth.v: $(SRAM_VIEWS) $(TOP_PORT_VIEWS)

# Floorplan, slots and grid
$(TOP)/2_1_floorplan.odb: $(TOP)/1_synth.v $(TOP_PORT_VIEWS) $(TOP_FLOW)/floorplan.tcl $(TOP_SCRIPTS)
	$(call top_stage,floorplan)

$(TOP)/2_2_macros.odb: $(TOP)/2_1_floorplan.odb $(TOP_FLOW)/macros.tcl
	$(call top_stage,macros)

$(TOP)/2_3_pdn.odb: $(TOP)/2_2_macros.odb $(TOP_FLOW)/pdn.tcl
	$(call top_stage,pdn)

floorplan-top: $(TOP)/2_3_pdn.odb

# Placement
$(TOP)/3_1_place_gp.odb: $(TOP)/2_3_pdn.odb $(TOP_SDC) $(TOP_FLOW)/global_place.tcl
	$(call top_stage,global_place)

$(TOP)/3_2_place_dp.odb: $(TOP)/3_1_place_gp.odb $(TOP_FLOW)/detail_place.tcl
	$(call top_stage,detail_place)

place-top: $(TOP)/3_2_place_dp.odb

# Placed timing, pictures and congestion
$(TOP)/reports/place_timing.rpt: $(TOP)/3_2_place_dp.odb $(TOP_FLOW)/report_place.tcl
	$(call top_stage,report_place)

$(TOP)/reports/marlin_iwb_floorplan.png: $(TOP)/2_3_pdn.odb $(TOP_FLOW)/image.tcl
	$(call top_image,$<,$@)

$(TOP)/reports/marlin_iwb_placed.png: $(TOP)/3_2_place_dp.odb $(TOP_FLOW)/image.tcl
	$(call top_image,$<,$@)

$(TOP)/reports/place_congestion.rpt: $(TOP)/3_2_place_dp.odb $(TOP_FLOW)/congestion.tcl
	$(call top_stage,congestion)

congestion-top: $(TOP)/reports/place_congestion.rpt

report-top: $(TOP)/reports/place_timing.rpt $(TOP)/reports/marlin_iwb_floorplan.png $(TOP)/reports/marlin_iwb_placed.png

clean-top:
	rm -rf $(TOP) $(SYNTH_WORK)/*/asap7/marlin_iwb
