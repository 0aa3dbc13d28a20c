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
.PHONY: floorplan-port place-port report-port views-port ci-place check-floorplan check-floorplan-bad clean-port

all: synth place-port report-port views-port place-top report-top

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
PORT_CORNERS      := SS TT FF

port_stage = mkdir -p $(PORT)/logs && $(OPENROAD) flow/iwb_port/$(1).tcl 2>&1 | tee $(PORT)/logs/$(1).log

# Synthesis
$(PORT)/1_synth.v: $(PORT_RTL) $(PORT_SDC) $(PORT_CONFIG) flow/synth/asap7.mk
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
$(PORT)/2_floorplan.odb: $(PORT)/1_synth.v flow/iwb_port/floorplan.tcl $(PORT_COMMON)
	$(call port_stage,floorplan)

$(PORT)/2_scan.odb: $(PORT)/2_floorplan.odb flow/iwb_port/scan.tcl
	$(call port_stage,scan)

$(PORT)/2_pdn.odb: $(PORT)/2_scan.odb flow/iwb_port/pdn.tcl
	$(call port_stage,pdn)

$(PORT)/3_place_gp.odb: $(PORT)/2_pdn.odb flow/iwb_port/global_place.tcl $(PORT_SDC)
	$(call port_stage,global_place)

$(PORT)/3_place_dp.odb: $(PORT)/3_place_gp.odb flow/iwb_port/detail_place.tcl
	$(call port_stage,detail_place)

floorplan-port: $(PORT)/2_pdn.odb

place-port: $(PORT)/3_place_dp.odb

# Reports and picture
$(PORT)/reports/place_summary.rpt: $(PORT)/3_place_dp.odb flow/iwb_port/report_place.tcl
	$(call port_stage,report_place)

$(PORT)/reports/iwb_port_placed.png: $(PORT)/3_place_dp.odb flow/iwb_port/image.tcl
	mkdir -p $(PORT)/reports
	$(OPENROAD_GUI) flow/iwb_port/image.tcl 2>&1 | tee $(PORT)/logs/image.log

report-port: $(PORT)/reports/place_summary.rpt $(PORT)/reports/iwb_port_placed.png

# Abstract and timing models, one corner a session
$(PORT)/views/iwb_port_%.lib: $(PORT)/3_place_dp.odb $(PORT_SDC) flow/common/views.tcl
	mkdir -p $(PORT)/logs
	CORNER_NAME=$* VIEW_DESIGN=iwb_port VIEW_DB=$< VIEW_SDC=$(PORT_SDC) VIEW_DIR=$(PORT)/views \
	$(OPENROAD) flow/common/views.tcl 2>&1 | tee $(PORT)/logs/views_$*.log

$(PORT)/views/iwb_port.lef: $(PORT)/views/iwb_port_SS.lib

views-port: $(PORT)/views/iwb_port.lef $(foreach corner,$(PORT_CORNERS),$(PORT)/views/iwb_port_$(corner).lib)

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
