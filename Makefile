# ============================================================================
# Makefile : Marlin-IWB synthesis, partition flow and views
# ============================================================================

SHELL             := /bin/bash
.SHELLFLAGS       := -o pipefail -c
.DEFAULT_GOAL     := all
.DELETE_ON_ERROR:

export FLOW_HOME  ?= /opt/orfs/flow
export NUM_CORES  := 8

BUILD             := build
SYNTH_WORK        := $(abspath $(BUILD)/synth)
OPENROAD          := openroad -no_init -threads $(NUM_CORES) -exit
OPENROAD_GUI      := QT_QPA_PLATFORM=offscreen openroad -no_init -gui -exit

# ORFS runs synthesis only
# The platform overwrites DONT_USE_CELLS, so it is given here and expands
# to the shared list of flow/synth/asap7.mk inside ORFS.
ORFS              := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                     WORK_HOME=$(SYNTH_WORK) NUM_CORES=$(NUM_CORES) \
                     'DONT_USE_CELLS=$$(SYNTH_DONT_USE)'

.PHONY: all synth synth-port synth-top synth-trial
.PHONY: floorplan-port place-port cts-port route-port final-port gds-port report-port image-port views-port signoff-port
.PHONY: ci-place check-floorplan check-floorplan-bad clean-port

all: synth views-port image-port gds-top

synth: synth-port synth-top

# ============================================================================
# Partition iwb_port
# ============================================================================

PORT              := $(BUILD)/iwb_port
PORT_CONFIG       := $(abspath flow/iwb_port/config.mk)
PORT_RTL          := $(filter-out %/iwb_stage_ram.sv,$(wildcard rtl/lib/*.sv)) $(wildcard rtl/port/*.sv)
PORT_SDC          := constraints/iwb_port_func.sdc
PORT_SYNTH        := $(SYNTH_WORK)/results/asap7/iwb_port/base
PORT_COMMON       := $(wildcard flow/common/*.tcl) flow/iwb_port/settings.tcl
PORT_TIMED        := $(PORT_COMMON) $(PORT_SDC) flow/iwb_port/corners.tcl flow/iwb_port/figures.tcl
PORT_CORNERS      := SS TT FF
PLATFORM_DIR      := $(FLOW_HOME)/platforms/asap7
PYTHON_EXE        ?= python3

port_stage = mkdir -p $(PORT)/logs && $(OPENROAD) flow/iwb_port/$(1).tcl 2>&1 | tee $(PORT)/logs/$(1).log

# Content stamps
# A stage reruns when the content of its inputs changes, not their dates: a
# fresh checkout dates every file anew while build/ survives. Each stage
# depends on a stamp holding the hash of its inputs, which is rewritten only
# when the hash changes. A stamp made for the first time is dated at the
# epoch, so that databases built before the stamps existed are kept. The
# hashes are taken only when make runs, so 'make -n' lists every stage.
port_stamp        = $(PORT)/stamps/$(1).sha

port_inputs_synth        := $(PORT_RTL) $(PORT_SDC) $(PORT_CONFIG) flow/synth/asap7.mk
port_inputs_floorplan    := flow/iwb_port/floorplan.tcl $(PORT_COMMON)
port_inputs_scan         := flow/iwb_port/scan.tcl $(PORT_COMMON)
port_inputs_pdn          := flow/iwb_port/pdn.tcl $(PORT_COMMON)
port_inputs_global_place := flow/iwb_port/global_place.tcl $(PORT_COMMON) $(PORT_SDC)
port_inputs_detail_place := flow/iwb_port/detail_place.tcl $(PORT_COMMON) $(PORT_SDC)
port_inputs_cts          := flow/iwb_port/cts.tcl $(PORT_TIMED)
port_inputs_repair       := flow/iwb_port/repair.tcl $(PORT_TIMED)
port_inputs_shift_hold   := flow/iwb_port/shift_hold.tcl $(PORT_TIMED) constraints/iwb_port_shift.sdc
port_inputs_global_route := flow/iwb_port/global_route.tcl $(PORT_TIMED)
port_inputs_detail_route := flow/iwb_port/detail_route.tcl $(PORT_COMMON)
port_inputs_fill         := flow/iwb_port/fill.tcl $(PORT_COMMON)
port_inputs_final        := flow/iwb_port/final.tcl $(PORT_TIMED)
port_inputs_views        := flow/iwb_port/views.tcl $(PORT_COMMON) $(PORT_SDC)

$(PORT)/stamps/%.sha: FORCE
	@mkdir -p $(@D)
	@sha256sum $(port_inputs_$*) > $@.new
	@if [ ! -e $@ ]; then mv $@.new $@; touch -d @0 $@; \
	 elif cmp -s $@.new $@; then rm $@.new; \
	 else mv $@.new $@; echo "stamp: inputs of $* changed"; fi

.PHONY: FORCE
FORCE:

# Synthesis
$(PORT)/1_synth.v: $(call port_stamp,synth)
	$(ORFS) DESIGN_CONFIG=$(PORT_CONFIG) clean_synth
	$(ORFS) DESIGN_CONFIG=$(PORT_CONFIG) synth
	mkdir -p $(PORT)
	cp $(SYNTH_WORK)/reports/asap7/iwb_port/base/synth_stat.txt $(PORT)/1_synth_stat.txt
	cp $(PORT_SYNTH)/1_2_yosys.v $@

synth-port: $(PORT)/1_synth.v

# Cell counts for each merge alignment
# The parameter is overridden for this trial only.
synth-trial: $(PORT_RTL) $(PORT_SDC) $(PORT_CONFIG)
	mkdir -p $(SYNTH_WORK)
	for align in 1 2 4; do \
	  ( $(ORFS) DESIGN_CONFIG=$(PORT_CONFIG) FLOW_VARIANT=align$$align clean_synth && \
	    $(ORFS) DESIGN_CONFIG=$(PORT_CONFIG) FLOW_VARIANT=align$$align \
	      "VERILOG_TOP_PARAMS=MERGE_ALIGN $$align" $(SYNTH_WORK)/results/asap7/iwb_port/align$$align/1_2_yosys.v \
	      > $(SYNTH_WORK)/align$$align.log 2>&1 ) & \
	done; wait
	for align in 1 2 4; do \
	  printf 'MERGE_ALIGN %s  ' $$align; \
	  grep -E '^ +[0-9]+ +[0-9.E+-]+ +cells$$|Number of cells' $(SYNTH_WORK)/reports/asap7/iwb_port/align$$align/synth_stat.txt | head -1; \
	done | tee $(SYNTH_WORK)/merge_align.txt

# Layout stages
# Each stage starts from the database that the stage before it saved.
$(PORT)/2_floorplan.odb: $(PORT)/1_synth.v $(call port_stamp,floorplan)
	$(call port_stage,floorplan)

$(PORT)/2_scan.odb: $(PORT)/2_floorplan.odb $(call port_stamp,scan)
	$(call port_stage,scan)

$(PORT)/2_pdn.odb: $(PORT)/2_scan.odb $(call port_stamp,pdn)
	$(call port_stage,pdn)

$(PORT)/3_place_gp.odb: $(PORT)/2_pdn.odb $(call port_stamp,global_place)
	$(call port_stage,global_place)

$(PORT)/3_place_dp.odb: $(PORT)/3_place_gp.odb $(call port_stamp,detail_place)
	$(call port_stage,detail_place)

$(PORT)/4_cts.odb: $(PORT)/3_place_dp.odb $(call port_stamp,cts)
	$(call port_stage,cts)

$(PORT)/4_repair.odb: $(PORT)/4_cts.odb $(call port_stamp,repair)
	$(call port_stage,repair)

$(PORT)/4_shift_hold.odb: $(PORT)/4_repair.odb $(call port_stamp,shift_hold)
	$(call port_stage,shift_hold)

$(PORT)/5_global_route.odb: $(PORT)/4_shift_hold.odb $(call port_stamp,global_route)
	$(call port_stage,global_route)

$(PORT)/5_route.odb: $(PORT)/5_global_route.odb $(call port_stamp,detail_route)
	$(call port_stage,detail_route)

$(PORT)/5_fill.odb: $(PORT)/5_route.odb $(call port_stamp,fill)
	$(call port_stage,fill)

$(PORT)/6_final.odb: $(PORT)/5_fill.odb $(call port_stamp,final)
	$(call port_stage,final)

$(PORT)/6_final.def $(PORT)/6_final.v: $(PORT)/6_final.odb ;

floorplan-port: $(PORT)/2_pdn.odb

place-port: $(PORT)/3_place_dp.odb

cts-port: $(PORT)/4_shift_hold.odb

route-port: $(PORT)/5_route.odb

final-port: $(PORT)/6_final.odb

# GDS
# The cells stay instances of the kit's own layouts. KLayout reads the LEF
# paths of its technology file relative to the DEF's folder, so the run-time
# copy is written for that folder, and the DEF is named by its real path.
PORT_LEFS         := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                     $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
PORT_CELL_GDS     := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(PORT)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	mkdir -p $(PORT)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(PORT_LEFS) --reference-dir $(PORT)

$(PORT)/6_final.gds: $(PORT)/6_final.odb $(PORT)/klayout.lyt
	klayout -zz -rd design_name=iwb_port -rd in_def=$(realpath $(PORT))/6_final.def \
	  -rd in_files="$(PORT_CELL_GDS)" -rd seal_file= -rd layer_map= \
	  -rd tech_file=$(realpath $(PORT))/klayout.lyt -rd out_file=$(PORT)/6_final.tmp.gds \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(PORT)/logs/gds.log
	mv $(PORT)/6_final.tmp.gds $@

gds-port: $(PORT)/6_final.gds

# Reports and pictures
$(PORT)/reports/place_summary.rpt: $(PORT)/3_place_dp.odb flow/iwb_port/report_place.tcl
	$(call port_stage,report_place)

$(PORT)/reports/iwb_port_placed.png: $(PORT)/3_place_dp.odb flow/iwb_port/image.tcl
	mkdir -p $(PORT)/reports
	$(OPENROAD_GUI) flow/iwb_port/image.tcl 2>&1 | tee $(PORT)/logs/image.log

$(PORT)/reports/iwb_port_routed.png: $(PORT)/6_final.odb flow/iwb_port/route_image.tcl
	mkdir -p $(PORT)/reports
	$(OPENROAD_GUI) flow/iwb_port/route_image.tcl 2>&1 | tee $(PORT)/logs/route_image.log
	convert $@ -colors 64 PNG8:$@

report-port: $(PORT)/reports/place_summary.rpt $(PORT)/reports/iwb_port_placed.png

image-port: $(PORT)/reports/iwb_port_routed.png

# Hand-off views, one corner a session
# With several corners loaded, every model would get the slow corner's
# clock to output, which hides hold at the top.
$(PORT)/views/iwb_port_%.lib: $(PORT)/6_final.odb $(call port_stamp,views)
	mkdir -p $(PORT)/logs
	CORNER_NAME=$* $(OPENROAD) flow/iwb_port/views.tcl 2>&1 | tee $(PORT)/logs/views_$*.log

$(PORT)/views/iwb_port_%.spef: $(PORT)/views/iwb_port_%.lib ;

$(PORT)/views/iwb_port.lef $(PORT)/views/iwb_port.v: $(PORT)/views/iwb_port_SS.lib ;

PORT_VIEWS        := $(PORT)/views/iwb_port.lef $(PORT)/views/iwb_port.v \
                     $(foreach corner,$(PORT_CORNERS),$(PORT)/views/iwb_port_$(corner).lib $(PORT)/views/iwb_port_$(corner).spef)

views-port: $(PORT_VIEWS) $(PORT)/6_final.gds

# Sign-off of the partition, in the background of other work
signoff-port: $(PORT)/6_final.odb $(PORT)/6_final.gds
	signoff run signoff/iwb_port.toml -j $(NUM_CORES) --out $(BUILD)/signoff/iwb_port

# Continuous integration
# The flow runs on to legal placement, where keep-outs and the grid's reach
# can be judged. It fails on an unconstrained endpoint, a constraint that
# matches nothing, an illegal macro or an unconnected supply.
ci-place: $(PORT)/3_place_dp.odb flow/iwb_port/check_place.tcl
	$(call port_stage,check_place)

check-floorplan:
	mkdir -p $(PORT)/logs
	$(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(PORT)/logs/check_floorplan.log

# The check must fail on a placed database with a MAC pin on the north edge
# and a clk_core flop in an rx_clk chain.
check-floorplan-bad: $(PORT)/3_place_dp.odb tests/cases/check_floorplan_bad.tcl
	mkdir -p $(PORT)/logs
	$(OPENROAD) tests/cases/check_floorplan_bad.tcl 2>&1 | tee $(PORT)/logs/check_floorplan_bad.log
	! CHECK_DB=$(PORT)/check_floorplan_bad.odb $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee -a $(PORT)/logs/check_floorplan_bad.log
	grep -q 'FAIL port rx_data\[0\]' $(PORT)/logs/check_floorplan_bad.log
	grep -q 'FAIL chain 0 mixes clocks' $(PORT)/logs/check_floorplan_bad.log

clean-port:
	rm -rf $(PORT) $(SYNTH_WORK)/*/asap7/iwb_port

# ============================================================================
# Top marlin_iwb synthesis
# ============================================================================

TOP               := $(BUILD)/marlin_iwb
TOP_CONFIG        := $(abspath flow/marlin_iwb/config.mk)

$(TOP)/1_synth.v: $(wildcard rtl/*/*.sv) $(wildcard constraints/*.sdc) $(TOP_CONFIG) flow/synth/asap7.mk
	$(ORFS) DESIGN_CONFIG=$(TOP_CONFIG) clean_synth
	$(ORFS) DESIGN_CONFIG=$(TOP_CONFIG) synth
	mkdir -p $(TOP)
	cp $(SYNTH_WORK)/reports/asap7/marlin_iwb/base/synth_stat.txt $(TOP)/1_synth_stat.txt
	cp $(SYNTH_WORK)/results/asap7/marlin_iwb/base/1_2_yosys.v $@

synth-top: $(TOP)/1_synth.v

include flow/marlin_iwb/top.mk
include flow/common/own_checks.mk
include flow/common/ci.mk

# ============================================================================
# Sign-off of every level
# ============================================================================

# Each part goes on when another fails, so that every miss is known
.PHONY: signoff
signoff:
	$(MAKE) -k signoff-port views-port signoff-top own-checks
