# ============================================================================
# Makefile : Marlin-IWB synthesis, partition flow and views
# ============================================================================

SHELL             := /bin/bash
.SHELLFLAGS       := -o pipefail -c
.DEFAULT_GOAL     := all
.DELETE_ON_ERROR:

export FLOW_HOME  ?= /opt/orfs/flow
export NUM_CORES  := 15

BUILD             := build
SYNTH_WORK        := $(abspath $(BUILD)/synth)
OPENROAD          := openroad -no_init -threads $(NUM_CORES) -exit
OPENROAD_GUI      := QT_QPA_PLATFORM=offscreen openroad -no_init -gui -exit

# ORFS runs synthesis only
# The platform overwrites DONT_USE_CELLS, so it is given here and expands
# to the shared list of flow/synth/asap7.mk inside ORFS.
ORFS              := $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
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
# Paths in the stamps count from the checkout, so that a build folder can be
# taken up again from a checkout laid at another path.
port_stamp        = $(PORT)/stamps/$(1).sha

port_inputs_synth        := $(PORT_RTL) $(PORT_SDC) flow/iwb_port/config.mk flow/synth/asap7.mk
port_inputs_floorplan    := flow/iwb_port/floorplan.tcl $(PORT_COMMON)
port_inputs_scan         := flow/iwb_port/scan.tcl $(PORT_COMMON)
port_inputs_pdn          := flow/iwb_port/pdn.tcl $(PORT_COMMON)
port_inputs_global_place := flow/iwb_port/global_place.tcl $(PORT_COMMON) $(PORT_SDC)
port_inputs_detail_place := flow/iwb_port/detail_place.tcl $(PORT_COMMON) $(PORT_SDC)
port_inputs_cts          := flow/iwb_port/cts.tcl $(PORT_TIMED)
port_inputs_repair       := flow/iwb_port/repair.tcl flow/iwb_port/mac_hold.tcl $(PORT_TIMED)
port_inputs_shift_hold   := flow/iwb_port/shift_hold.tcl $(PORT_TIMED) constraints/iwb_port_shift.sdc
port_inputs_global_route := flow/iwb_port/global_route.tcl flow/iwb_port/mac_hold.tcl $(PORT_TIMED)
port_inputs_detail_route := flow/iwb_port/detail_route.tcl $(PORT_COMMON)
port_inputs_eco          := flow/iwb_port/eco.tcl flow/iwb_port/eco_extract.tcl flow/iwb_port/eco_area.tcl flow/marlin_iwb/eco_procs.tcl \
                            $(PORT_TIMED) constraints/iwb_port_shift.sdc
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

# Shift hold from the routed partition's extraction, in two sessions: the
# edits go into the global-routed database, which is then routed again
$(PORT)/5_eco.odb: $(PORT)/5_global_route.odb $(PORT)/5_route.odb $(call port_stamp,eco)
	$(call port_stage,eco_extract)
	$(call port_stage,eco_area)
	$(call port_stage,eco)

$(PORT)/5_fill.odb: $(PORT)/5_eco.odb $(call port_stamp,fill)
	$(call port_stage,fill)

$(PORT)/6_final.odb: $(PORT)/5_fill.odb $(call port_stamp,final)
	$(call port_stage,final)

$(PORT)/6_final.def $(PORT)/6_final.v: $(PORT)/6_final.odb ;

floorplan-port: $(PORT)/2_pdn.odb

place-port: $(PORT)/3_place_dp.odb

cts-port: $(PORT)/4_shift_hold.odb

route-port: $(PORT)/5_eco.odb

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
# Within make signoff it runs at three threads beside the top's first
# stages (synthesis to the tree), which keep few of their 15 threads busy.
SIGNOFF_PORT_JOBS ?= $(NUM_CORES)

signoff-port: $(PORT)/6_final.odb $(PORT)/6_final.gds
	signoff run signoff/iwb_port.toml -j $(SIGNOFF_PORT_JOBS) --record --out $(BUILD)/signoff/iwb_port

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

include flow/marlin_iwb/top.mk
include flow/common/own_checks.mk
include flow/common/ci.mk

# ============================================================================
# Sign-off of every level
# ============================================================================

# Each part goes on when another fails, so that every miss is known. The
# project's scripts read the sign-off runs' parasitics, so they start only
# when both levels are done. Two jobs run side by side: once the
# partition's views are written, its sign-off run goes on beside the top's
# layout stages, which wait for those views, so that a clean run takes the
# top's time and not the sum of both. The flow's synthesis steps share
# files, but the top's synthesis waits for the partition's views, and ORFS
# itself runs one job at a time (-j1 above). Thread counts of the layout
# stages stay as they are, so results repeat.
.PHONY: signoff
signoff:
	status=0; \
	$(MAKE) -k -j2 signoff-port views-port signoff-top SIGNOFF_PORT_JOBS=3 || status=1; \
	$(MAKE) -k own-checks || status=1; \
	exit $$status

# ============================================================================
# Hand-off views and pin order
# ============================================================================

# Every view of both levels lands in build/handoff. The partition's LEF,
# Liberty and SPEF are the views that the top's flow reads, each text view
# with a first line naming this target. The rest are written from the final
# databases in sessions of their own, since a timing model holds one corner
# and the SDC's budget helper takes one mode a session.
HANDOFF           := $(BUILD)/handoff
HANDOFF_WORK      := $(BUILD)/handoff_work
HANDOFF_THREADS   := 2
HANDOFF_FLOW      := flow/common/handoff
HANDOFF_SCRIPT    := $(HANDOFF_FLOW)/views.tcl $(HANDOFF_FLOW)/kit_libraries.tcl
HANDOFF_READ      := $(HANDOFF_FLOW)/read_back.py $(HANDOFF_FLOW)/read_lef.tcl $(HANDOFF_FLOW)/read_timing.tcl \
                     $(HANDOFF_FLOW)/read_gds.py
HANDOFF_MODES     := func shift

.PHONY: handoff handoff-port handoff-top handoff-update handoff-test pin-order

handoff_session = mkdir -p $(HANDOFF) $(HANDOFF_WORK)/logs && \
            $(1) HANDOFF_TARGET=handoff HANDOFF_DIR=$(HANDOFF) HANDOFF_WORK=$(HANDOFF_WORK) NUM_CORES=$(HANDOFF_THREADS) \
            openroad -no_init -threads $(HANDOFF_THREADS) -exit $(HANDOFF_FLOW)/views.tcl 2>&1 | tee $(HANDOFF_WORK)/logs/$(2).log

# Partition
PORT_HANDOFF_ENV  := HANDOFF_DESIGN=iwb_port HANDOFF_DB=$(PORT)/6_final.odb HANDOFF_LIBRARIES=$(HANDOFF_FLOW)/kit_libraries.tcl \
                     HANDOFF_CORNER=SS
PORT_HANDOFF      := $(HANDOFF)/iwb_port.gds $(HANDOFF)/iwb_port.lef $(HANDOFF)/iwb_port.v \
                     $(foreach corner,$(PORT_CORNERS),$(HANDOFF)/iwb_port_$(corner).lib $(HANDOFF)/iwb_port_$(corner).spef) \
                     $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/iwb_port_$(mode).sdc)

$(HANDOFF)/iwb_port.gds: $(PORT)/6_final.gds
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/iwb_port.lef: $(PORT)/views/iwb_port.lef
	mkdir -p $(@D)
	{ echo "# Written by make handoff from $< (flow/iwb_port/views.tcl)"; cat $<; } > $@

$(HANDOFF)/iwb_port_%.lib: $(PORT)/views/iwb_port_%.lib
	mkdir -p $(@D)
	{ echo "/* Written by make handoff from $< (flow/iwb_port/views.tcl) */"; cat $<; } > $@

$(HANDOFF)/iwb_port_%.spef: $(PORT)/views/iwb_port_%.spef
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/iwb_port.v $(HANDOFF_WORK)/iwb_port.ports &: $(PORT)/6_final.odb $(HANDOFF_SCRIPT)
	$(call handoff_session,$(PORT_HANDOFF_ENV) HANDOFF_VIEWS="ports netlist",iwb_port_netlist)

$(HANDOFF)/iwb_port_%.sdc: $(PORT)/6_final.odb constraints/iwb_port_%.sdc $(PORT)/views/iwb_port_SS.spef $(HANDOFF_SCRIPT)
	$(call handoff_session,$(PORT_HANDOFF_ENV) HANDOFF_VIEWS=sdc HANDOFF_MODE=$* HANDOFF_SDC=constraints/iwb_port_$*.sdc \
	  HANDOFF_SPEF=$(PORT)/views/iwb_port_SS.spef,iwb_port_$*)

$(HANDOFF_WORK)/iwb_port.read: $(PORT_HANDOFF) $(HANDOFF_WORK)/iwb_port.ports $(HANDOFF_READ)
	python3 $(HANDOFF_FLOW)/read_back.py iwb_port --dir $(HANDOFF) --work $(HANDOFF_WORK) \
	  --threads $(HANDOFF_THREADS) 2>&1 | tee $@

handoff-port: $(HANDOFF_WORK)/iwb_port.read

# Top
# The top's sessions each hold its whole database, so they run one at a
# time, in the order below.
TOP_HANDOFF_ENV   = $(TOP_ENV) HANDOFF_DESIGN=marlin_iwb HANDOFF_DB=$(TOP)/6_final.odb \
                    HANDOFF_LIBRARIES=$(TOP_FLOW)/libraries.tcl HANDOFF_SDC=$(TOP_SDC)
TOP_HANDOFF_INPUTS := $(TOP)/6_final.odb $(TOP_SDC) $(HANDOFF_SCRIPT) $(TOP_FLOW)/libraries.tcl $(SRAM_VIEWS) \
                     $(PORT)/views/iwb_port.lef $(foreach corner,$(PORT_CORNERS),$(PORT)/views/iwb_port_$(corner).lib)
TOP_HANDOFF       := $(HANDOFF)/marlin_iwb.gds $(HANDOFF)/marlin_iwb.lef $(HANDOFF)/marlin_iwb.v \
                     $(foreach corner,$(PORT_CORNERS),$(HANDOFF)/marlin_iwb_$(corner).lib $(HANDOFF)/marlin_iwb_$(corner).spef) \
                     $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/marlin_iwb_$(mode).sdc)

$(HANDOFF)/marlin_iwb.gds: $(TOP)/6_final.gds
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/marlin_iwb_SS.lib $(HANDOFF)/marlin_iwb_SS.spef $(HANDOFF)/marlin_iwb.lef $(HANDOFF)/marlin_iwb.v \
$(HANDOFF_WORK)/marlin_iwb.ports &: $(TOP_HANDOFF_INPUTS)
	$(call handoff_session,$(TOP_HANDOFF_ENV) TOP_CORNERS=SS HANDOFF_CORNER=SS \
	  HANDOFF_VIEWS="ports netlist lef spef liberty",marlin_iwb_SS)

$(HANDOFF)/marlin_iwb_TT.lib $(HANDOFF)/marlin_iwb_TT.spef &: $(TOP_HANDOFF_INPUTS) | $(HANDOFF)/marlin_iwb_SS.lib
	$(call handoff_session,$(TOP_HANDOFF_ENV) TOP_CORNERS=TT HANDOFF_CORNER=TT HANDOFF_VIEWS="spef liberty",marlin_iwb_TT)

$(HANDOFF)/marlin_iwb_FF.lib $(HANDOFF)/marlin_iwb_FF.spef &: $(TOP_HANDOFF_INPUTS) | $(HANDOFF)/marlin_iwb_TT.lib
	$(call handoff_session,$(TOP_HANDOFF_ENV) TOP_CORNERS=FF HANDOFF_CORNER=FF HANDOFF_VIEWS="spef liberty",marlin_iwb_FF)

$(HANDOFF)/marlin_iwb_func.sdc: $(TOP_HANDOFF_INPUTS) $(HANDOFF)/marlin_iwb_SS.spef | $(HANDOFF)/marlin_iwb_FF.lib
	$(call handoff_session,$(TOP_HANDOFF_ENV) TOP_CORNERS=SS HANDOFF_CORNER=SS HANDOFF_VIEWS=sdc HANDOFF_MODE=func \
	  HANDOFF_SPEF=$(HANDOFF)/marlin_iwb_SS.spef,marlin_iwb_func)

$(HANDOFF)/marlin_iwb_shift.sdc: $(TOP_HANDOFF_INPUTS) $(TOP_SHIFT_SDC) $(HANDOFF)/marlin_iwb_SS.spef | $(HANDOFF)/marlin_iwb_func.sdc
	$(call handoff_session,$(TOP_HANDOFF_ENV) TOP_CORNERS=SS HANDOFF_CORNER=SS HANDOFF_VIEWS=sdc HANDOFF_MODE=shift \
	  HANDOFF_SDC=$(TOP_SHIFT_SDC) HANDOFF_SPEF=$(HANDOFF)/marlin_iwb_SS.spef,marlin_iwb_shift)

# The top links against the SRAM copies and the partition's hand-off models
$(HANDOFF_WORK)/marlin_iwb.read: $(TOP_HANDOFF) $(HANDOFF_WORK)/marlin_iwb.ports $(HANDOFF_READ) $(HANDOFF_WORK)/iwb_port.read
	python3 $(HANDOFF_FLOW)/read_back.py marlin_iwb --dir $(HANDOFF) --work $(HANDOFF_WORK) --threads $(HANDOFF_THREADS) \
	  --link "$(SRAM_VIEWS) $(HANDOFF)/iwb_port_{corner}.lib" 2>&1 | tee $@

handoff-top: $(HANDOFF_WORK)/marlin_iwb.read

handoff: handoff-port handoff-top

# Sign-off compares the committed views with these
signoff-port: handoff-port

signoff-top: handoff-top

# Committed views
# Text views under 1 MB are committed, so that review sees them change: the
# partition's abstract, models and constraints and the top's abstract. The
# top's models (2 MB each) and constraints (1 MB each) are only built.
HANDOFF_COMMITTED := iwb_port.lef $(foreach corner,$(PORT_CORNERS),iwb_port_$(corner).lib) \
                     $(foreach mode,$(HANDOFF_MODES),iwb_port_$(mode).sdc) marlin_iwb.lef

handoff-update: handoff
	mkdir -p handoff
	cp $(addprefix $(HANDOFF)/,$(HANDOFF_COMMITTED)) handoff/

# A truncated abstract must fail its read-back
handoff-test: $(HANDOFF_WORK)/iwb_port.read
	python3 tests/cases/handoff/truncated_lef.py

# Pin order of both levels from the final layouts
doc/pin_order.rst: scripts/pin_order.py $(PORT)/6_final.def $(TOP)/6_final.def \
                   $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/iwb_port_$(mode).sdc $(HANDOFF)/marlin_iwb_$(mode).sdc)
	python3 scripts/pin_order.py --out $@

pin-order: doc/pin_order.rst
