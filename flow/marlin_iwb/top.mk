# ============================================================================
# top.mk : marlin_iwb layout from floorplan to GDS
# ============================================================================

TOP_FLOW          := flow/marlin_iwb
TOP_SDC           := constraints/marlin_iwb_func.sdc
TOP_SHIFT_SDC     := constraints/marlin_iwb_shift.sdc
TOP_THREADS       := 8
SRAM_VIEWS        := build/views/fakeram7_64x256.lib build/views/fakeram7_64x28.lib
TOP_PORT_VIEWS    := $(PORT)/views/iwb_port.lef $(PORT)/views/iwb_port_SS.lib
TOP_SCRIPTS       := $(TOP_FLOW)/libraries.tcl $(TOP_FLOW)/outline.tcl
TOP_TIMED         := $(TOP_SCRIPTS) $(TOP_FLOW)/figures.tcl $(TOP_SDC) \
                     $(foreach corner,TT FF,$(PORT)/views/iwb_port_$(corner).lib)

.PHONY: floorplan-top place-top cts-top route-top final-top gds-top image-top signoff-top report-top congestion-top clean-top

# Stage sessions
# The partition enters as its abstract and slow-corner model, the SRAMs as
# the kit's LEF and the Liberty copies without power groups.
TOP_ENV           := FLOW_HOME=$(FLOW_HOME) FLOW_DIR=$(TOP_FLOW) BUILD_DIR=$(TOP) \
                     NETLIST=$(TOP)/1_synth.v TOP_SDC=$(TOP_SDC) SHIFT_SDC=$(TOP_SHIFT_SDC) TOP_VT="LVT RVT SLVT" \
                     SRAM_LEFS="$(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x256.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x28.lef" \
                     SRAM_LIBS="$(SRAM_VIEWS)" PORT_LEF=$(PORT)/views/iwb_port.lef \
                     PORT_LIB=$(PORT)/views/iwb_port_SS.lib NUM_CORES=$(TOP_THREADS)

top_stage = mkdir -p $(TOP)/logs $(TOP)/reports && \
            $(TOP_ENV) openroad -no_init -threads $(TOP_THREADS) -exit $(TOP_FLOW)/$(1).tcl 2>&1 | tee $(TOP)/logs/$(1).log

# Repair, routing and final figures read SS, TT and FF together
top_corner_stage = mkdir -p $(TOP)/logs $(TOP)/reports && \
            $(TOP_ENV) TOP_CORNERS="SS TT FF" openroad -no_init -threads $(TOP_THREADS) -exit $(TOP_FLOW)/$(1).tcl 2>&1 | tee $(TOP)/logs/$(1).log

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
$(TOP)/3_1_place_gp.odb: $(TOP)/2_3_pdn.odb $(TOP_SDC) $(TOP_FLOW)/global_place.tcl $(TOP_FLOW)/scan.tcl flow/common/scan.tcl
	$(call top_stage,global_place)

$(TOP)/3_2_place_dp.odb: $(TOP)/3_1_place_gp.odb $(TOP_FLOW)/detail_place.tcl
	$(call top_stage,detail_place)

place-top: $(TOP)/3_2_place_dp.odb

# Clock trees and repair
$(TOP)/4_cts.odb: $(TOP)/3_2_place_dp.odb $(TOP_FLOW)/cts.tcl $(TOP_FLOW)/clock.tcl $(TOP_SCRIPTS) $(TOP_SDC)
	$(call top_stage,cts)

$(TOP)/4_repair.odb: $(TOP)/4_cts.odb $(TOP_FLOW)/repair.tcl $(TOP_TIMED)
	$(call top_corner_stage,repair)

# Hold in scan shift, on copies of the sequential views
$(TOP)/4_shift_hold.odb: $(TOP)/4_repair.odb $(TOP_FLOW)/shift_hold.tcl $(TOP_TIMED) $(TOP_SHIFT_SDC)
	$(call top_corner_stage,shift_hold)

cts-top: $(TOP)/4_shift_hold.odb

# Routing and fill
$(TOP)/5_global_route.odb: $(TOP)/4_shift_hold.odb $(TOP_FLOW)/global_route.tcl $(TOP_TIMED)
	$(call top_corner_stage,global_route)

$(TOP)/5_route.odb: $(TOP)/5_global_route.odb $(TOP_FLOW)/detail_route.tcl
	$(call top_stage,detail_route)

$(TOP)/5_fill.odb: $(TOP)/5_route.odb $(TOP_FLOW)/fill.tcl
	$(call top_stage,fill)

route-top: $(TOP)/5_fill.odb

# Final database, DEF, netlist and extracted figures
$(TOP)/6_final.odb: $(TOP)/5_fill.odb $(TOP_FLOW)/final.tcl $(TOP_TIMED)
	$(call top_corner_stage,final)

$(TOP)/6_final.def $(TOP)/6_final.v: $(TOP)/6_final.odb ;

final-top: $(TOP)/6_final.odb

# GDS
# Cells stay instances of the kit's layouts and of the partition's GDS. The
# fakeram abstracts have no layout and stay empty cells. KLayout reads the
# LEF paths of its technology file relative to the DEF's folder.
TOP_LEFS          := $(PORT_LEFS) $(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x256.lef \
                     $(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x28.lef $(PORT)/views/iwb_port.lef

$(TOP)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt $(TOP_LEFS)
	mkdir -p $(TOP)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(TOP_LEFS) --reference-dir $(TOP)

$(TOP)/6_final.gds: $(TOP)/6_final.def $(TOP)/klayout.lyt $(PORT)/6_final.gds
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=marlin_iwb -rd in_def=$(realpath $(TOP))/6_final.def \
	  -rd in_files="$(PORT_CELL_GDS) $(realpath $(PORT))/6_final.gds" -rd seal_file= -rd layer_map= \
	  -rd tech_file=$(realpath $(TOP))/klayout.lyt -rd out_file=$(TOP)/6_final.tmp.gds \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(TOP)/logs/gds.log
	mv $(TOP)/6_final.tmp.gds $@

gds-top: $(TOP)/6_final.gds

# Routed picture for the record, in 64 colours
runs/marlin_iwb_routed.png: $(TOP)/6_final.odb $(TOP_FLOW)/image.tcl
	$(call top_image,$<,$(TOP)/reports/marlin_iwb_routed.png)
	convert $(TOP)/reports/marlin_iwb_routed.png -colors 64 PNG8:$@

image-top: runs/marlin_iwb_routed.png

# Sign-off of the top, in the background of other work
signoff-top: $(TOP)/6_final.odb $(TOP)/6_final.gds
	signoff run signoff/marlin_iwb.toml -j $(TOP_THREADS) --out $(BUILD)/signoff/marlin_iwb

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
