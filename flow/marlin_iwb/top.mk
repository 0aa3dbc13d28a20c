# ============================================================================
# top.mk : marlin_iwb layout from floorplan to GDS
# ============================================================================

TOP_FLOW          := flow/marlin_iwb
TOP_SDC           := constraints/marlin_iwb_func.sdc
TOP_SHIFT_SDC     := constraints/marlin_iwb_shift.sdc
TOP_THREADS       := 15
SRAM_VIEWS        := build/views/fakeram7_64x256.lib build/views/fakeram7_64x28.lib
TOP_SCRIPTS       := $(TOP_FLOW)/libraries.tcl $(TOP_FLOW)/outline.tcl

.PHONY: floorplan-top place-top cts-top eco-top route-top final-top gds-top image-top signoff-top report-top congestion-top clean-top

# Stage sessions
# The partition enters as its abstract and slow-corner model, the SRAMs as
# the kit's LEF and the Liberty copies without power groups.
TOP_ENV           := FLOW_HOME=$(FLOW_HOME) FLOW_DIR=$(TOP_FLOW) BUILD_DIR=$(TOP) \
                     NETLIST=$(TOP)/1_synth.v TOP_SDC=$(TOP_SDC) SHIFT_SDC=$(TOP_SHIFT_SDC) TOP_VT="LVT RVT SLVT" \
                     SRAM_LEFS="$(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x256.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x28.lef" \
                     SRAM_LIBS="$(SRAM_VIEWS)" PORT_LEF=$(PORT)/views/iwb_port.lef \
                     PORT_LIB=$(PORT)/views/iwb_port_SS.lib NUM_CORES=$(TOP_THREADS)

top_stage = mkdir -p $(TOP)/logs $(TOP)/reports && \
            $(TOP_ENV) $(2) openroad -no_init -threads $(TOP_THREADS) -exit $(TOP_FLOW)/$(1).tcl 2>&1 | \
            tee $(TOP)/logs/$(1)$(if $(2),_round2).log

# Repair, routing and final figures read SS, TT and FF together
top_corner_stage = mkdir -p $(TOP)/logs $(TOP)/reports && \
            $(TOP_ENV) $(2) TOP_CORNERS="SS TT FF" openroad -no_init -threads $(TOP_THREADS) -exit $(TOP_FLOW)/$(1).tcl 2>&1 | \
            tee $(TOP)/logs/$(1)$(if $(2),_round2).log

# Pictures need the GUI's renderer, without a display
top_image = mkdir -p $(TOP)/logs $(TOP)/reports && \
            IMAGE_DB=$(1) IMAGE_PNG=$(abspath $(2)) QT_QPA_PLATFORM=offscreen \
            openroad -no_init -gui -exit $(TOP_FLOW)/image.tcl 2>&1 | tee $(TOP)/logs/$(notdir $(basename $(2))).log

# Run-time SRAM views
$(SRAM_VIEWS) &: scripts/sram_views.tcl
	tclsh scripts/sram_views.tcl build/views

# Content stamps
# As for the partition, a stage reruns when the content of its inputs
# changes, not their dates. The partition's views and the SRAM views are
# build results: they are built first (order-only) and enter each stamp by
# their content, so that views written again unchanged rebuild nothing.
top_stamp         = $(TOP)/stamps/$(1).sha
TOP_VIEW_FILES    := $(SRAM_VIEWS) $(PORT)/views/iwb_port.lef \
                     $(foreach corner,SS TT FF,$(PORT)/views/iwb_port_$(corner).lib)
TOP_COMMON        := $(TOP_SCRIPTS) $(TOP_FLOW)/figures.tcl flow/common/scan.tcl $(TOP_VIEW_FILES)

top_inputs_synth        := $(sort $(wildcard rtl/lib/*.sv) $(wildcard rtl/top/*.sv)) $(TOP_SDC) \
                           flow/marlin_iwb/config.mk flow/synth/asap7.mk $(TOP_VIEW_FILES)
top_inputs_floorplan    := $(TOP_FLOW)/floorplan.tcl $(TOP_COMMON)
top_inputs_macros       := $(TOP_FLOW)/macros.tcl $(TOP_COMMON)
top_inputs_pdn          := $(TOP_FLOW)/pdn.tcl $(TOP_COMMON)
top_inputs_global_place := $(TOP_FLOW)/global_place.tcl $(TOP_FLOW)/scan.tcl $(TOP_COMMON) $(TOP_SDC)
top_inputs_detail_place := $(TOP_FLOW)/detail_place.tcl $(TOP_COMMON)
top_inputs_cts          := $(TOP_FLOW)/cts.tcl $(TOP_FLOW)/clock.tcl $(TOP_COMMON) $(TOP_SDC)
top_inputs_repair       := $(TOP_FLOW)/repair.tcl $(TOP_COMMON) $(TOP_SDC)
top_inputs_shift_hold   := $(TOP_FLOW)/shift_hold.tcl $(TOP_COMMON) $(TOP_SHIFT_SDC)
top_inputs_global_route := $(TOP_FLOW)/global_route.tcl $(TOP_FLOW)/clock.tcl $(TOP_COMMON) $(TOP_SDC)
top_inputs_detail_route := $(TOP_FLOW)/detail_route.tcl $(TOP_COMMON)
top_inputs_eco          := $(TOP_FLOW)/eco.tcl $(TOP_FLOW)/eco_procs.tcl $(TOP_FLOW)/clock.tcl $(TOP_COMMON) $(TOP_SDC)
top_inputs_eco_shift    := $(TOP_FLOW)/eco_shift.tcl $(TOP_FLOW)/eco_procs.tcl $(TOP_COMMON) $(TOP_SHIFT_SDC)
top_inputs_eco_route    := $(TOP_FLOW)/eco_route.tcl $(TOP_COMMON)
top_inputs_eco_split    := $(TOP_FLOW)/eco_split.tcl $(TOP_FLOW)/eco_procs.tcl $(TOP_COMMON) $(TOP_SDC)
top_inputs_eco_vt       := $(TOP_FLOW)/eco_vt.tcl $(TOP_FLOW)/eco_vt_extract.tcl $(TOP_FLOW)/eco_procs.tcl $(TOP_FLOW)/clock.tcl $(TOP_COMMON) $(TOP_SDC)
top_inputs_fill         := $(TOP_FLOW)/fill.tcl $(TOP_COMMON)
top_inputs_final        := $(TOP_FLOW)/final.tcl $(TOP_FLOW)/clock.tcl $(TOP_COMMON) $(TOP_SDC)

$(TOP)/stamps/%.sha: FORCE | $(TOP_VIEW_FILES)
	@mkdir -p $(@D)
	@sha256sum $(top_inputs_$*) > $@.new
	@if [ ! -e $@ ]; then mv $@.new $@; touch -d @0 $@; \
	 elif cmp -s $@.new $@; then rm $@.new; \
	 else mv $@.new $@; echo "stamp: inputs of top $* changed"; fi

# Synthesis
$(TOP)/1_synth.v: $(call top_stamp,synth)
	$(ORFS) DESIGN_CONFIG=$(TOP_CONFIG) clean_synth
	$(ORFS) DESIGN_CONFIG=$(TOP_CONFIG) synth
	mkdir -p $(TOP)
	cp $(SYNTH_WORK)/reports/asap7/marlin_iwb/base/synth_stat.txt $(TOP)/1_synth_stat.txt
	cp $(SYNTH_WORK)/results/asap7/marlin_iwb/base/1_2_yosys.v $@

synth-top: $(TOP)/1_synth.v

# Floorplan, slots and grid
$(TOP)/2_1_floorplan.odb: $(TOP)/1_synth.v $(call top_stamp,floorplan)
	$(call top_stage,floorplan)

$(TOP)/2_2_macros.odb: $(TOP)/2_1_floorplan.odb $(call top_stamp,macros)
	$(call top_stage,macros)

$(TOP)/2_3_pdn.odb: $(TOP)/2_2_macros.odb $(call top_stamp,pdn)
	$(call top_stage,pdn)

floorplan-top: $(TOP)/2_3_pdn.odb

# Placement
$(TOP)/3_1_place_gp.odb: $(TOP)/2_3_pdn.odb $(call top_stamp,global_place)
	$(call top_stage,global_place)

$(TOP)/3_2_place_dp.odb: $(TOP)/3_1_place_gp.odb $(call top_stamp,detail_place)
	$(call top_stage,detail_place)

place-top: $(TOP)/3_2_place_dp.odb

# Clock trees and repair
$(TOP)/4_cts.odb: $(TOP)/3_2_place_dp.odb $(call top_stamp,cts)
	$(call top_stage,cts)

$(TOP)/4_repair.odb: $(TOP)/4_cts.odb $(call top_stamp,repair)
	$(call top_corner_stage,repair)

# Hold in scan shift, on copies of the sequential views
$(TOP)/4_shift_hold.odb: $(TOP)/4_repair.odb $(call top_stamp,shift_hold)
	$(call top_corner_stage,shift_hold)

cts-top: $(TOP)/4_shift_hold.odb

# Routing
$(TOP)/5_global_route.odb: $(TOP)/4_shift_hold.odb $(call top_stamp,global_route)
	$(call top_corner_stage,global_route)

$(TOP)/5_route.odb: $(TOP)/5_global_route.odb $(call top_stamp,detail_route)
	$(call top_stage,detail_route)

# ECO on the routed database
# Slew, setup and hold that still miss on the extracted wires are repaired
# in the functional mode, then hold in scan shift. The incremental global
# route gives the changed nets new guides, and the detailed route runs once.
# The first round also centres the clock trees. Between the rounds, nets
# whose extracted slew is high get a buffer halfway. The second round starts
# from the first one's routed result, whose clock nets are extracted from
# real wires, and repairs timing alone. A last stage changes threshold
# flavours only, on the extraction of the last route, and routes nothing.
ECO_ROUND2        := ECO_IN=5_eco_split ECO_OUT=5_eco2 ECO_DRC=5_eco_route_drc.rpt ECO_CLOCKS=0

$(TOP)/5_eco_func.odb: $(TOP)/5_route.odb $(call top_stamp,eco)
	$(call top_corner_stage,eco)

$(TOP)/5_eco_shift.odb: $(TOP)/5_eco_func.odb $(call top_stamp,eco_shift)
	$(call top_corner_stage,eco_shift)

$(TOP)/5_eco.odb: $(TOP)/5_eco_shift.odb $(call top_stamp,eco_route)
	$(call top_stage,eco_route)

$(TOP)/5_eco_split.odb: $(TOP)/5_eco.odb $(call top_stamp,eco_split)
	$(call top_corner_stage,eco_split)

$(TOP)/5_eco2_func.odb: $(TOP)/5_eco_split.odb $(call top_stamp,eco)
	$(call top_corner_stage,eco,$(ECO_ROUND2))

$(TOP)/5_eco2_shift.odb: $(TOP)/5_eco2_func.odb $(call top_stamp,eco_shift)
	$(call top_corner_stage,eco_shift,$(ECO_ROUND2))

$(TOP)/5_eco2.odb: $(TOP)/5_eco2_shift.odb $(call top_stamp,eco_route)
	$(call top_stage,eco_route,$(ECO_ROUND2))

$(TOP)/5_eco_vt.odb: $(TOP)/5_eco2.odb $(call top_stamp,eco_vt)
	$(call top_stage,eco_vt_extract)
	$(call top_corner_stage,eco_vt)

eco-top: $(TOP)/5_eco_vt.odb

# Fill
$(TOP)/5_fill.odb: $(TOP)/5_eco_vt.odb $(call top_stamp,fill)
	$(call top_stage,fill)

route-top: $(TOP)/5_fill.odb

# Final database, DEF, netlist and extracted figures
$(TOP)/6_final.odb: $(TOP)/5_fill.odb $(call top_stamp,final)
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
	signoff run signoff/marlin_iwb.toml -j $(TOP_THREADS) --record --out $(BUILD)/signoff/marlin_iwb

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
