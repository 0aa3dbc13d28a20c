# ============================================================================
# ci.mk : landing checks that need their own builds
# ============================================================================

CI                := build/ci
CI_PORT_VIEWS     := $(CI)/port/views
CI_TOP_SYNTH      := $(SYNTH_WORK)/results/asap7/marlin_iwb/ci/1_2_yosys.v

.PHONY: ci-port-views ci-synth-top

# Partition views from the placed database
# The top's early checks need the partition's pins and arcs, and a routed
# partition is out of reach of a landing run. These views are never handed
# off and are written apart from the real ones.
ci-port-views: $(PORT)/3_place_dp.odb
	mkdir -p $(CI)/logs
	for corner in $(PORT_CORNERS); do \
	  CORNER_NAME=$$corner VIEW_SOURCE=3_place_dp VIEW_DIR=$(CI_PORT_VIEWS) \
	    $(OPENROAD) flow/iwb_port/views.tcl > $(CI)/logs/views_$$corner.log 2>&1 || exit 1; \
	done

# Top synthesis against those views, in a flow variant of its own
ci-synth-top: ci-port-views $(SRAM_VIEWS)
	$(ORFS) DESIGN_CONFIG=$(abspath flow/marlin_iwb/config.mk) FLOW_VARIANT=ci \
	  PORT_VIEWS_DIR=$(abspath $(CI_PORT_VIEWS)) clean_synth
	$(ORFS) DESIGN_CONFIG=$(abspath flow/marlin_iwb/config.mk) FLOW_VARIANT=ci \
	  PORT_VIEWS_DIR=$(abspath $(CI_PORT_VIEWS)) synth
	mkdir -p $(CI)/top
	cp $(CI_TOP_SYNTH) $(CI)/top/1_synth.v
