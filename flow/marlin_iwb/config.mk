# ============================================================================
# config.mk : marlin_iwb synthesis
# ============================================================================

PROJECT_ROOT          := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export DESIGN_NAME     = marlin_iwb
export DESIGN_NICKNAME = marlin_iwb

export VERILOG_FILES   = $(sort $(wildcard $(PROJECT_ROOT)/rtl/lib/*.sv)) \
                         $(sort $(wildcard $(PROJECT_ROOT)/rtl/top/*.sv))
export SDC_FILE        = $(PROJECT_ROOT)/constraints/marlin_iwb_func.sdc

# Hardened blocks by their Liberty
# The partition enters as its slow-corner model, not its RTL: a black box
# made from the RTL keeps the MERGE_ALIGN parameter on each instance, which
# the netlist readers downstream refuse. The SRAMs enter as the run-time
# copies without power groups.
PORT_VIEWS_DIR        ?= $(PROJECT_ROOT)/build/iwb_port/views
export ADDITIONAL_LIBS = $(PORT_VIEWS_DIR)/iwb_port_SS.lib \
                         $(PROJECT_ROOT)/build/views/fakeram7_64x256.lib \
                         $(PROJECT_ROOT)/build/views/fakeram7_64x28.lib
export ADDITIONAL_LEFS = $(PORT_VIEWS_DIR)/iwb_port.lef \
                         $(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x256.lef \
                         $(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x28.lef

# Reset pipelines and port staging kept apart
# Flat synthesis merges the ten equal pipelines into one, whose last flop
# then drives every partition's core_rst across the die. Kept as modules,
# each pipeline stays beside the unit that it serves. The eight staging units
# hold equal copies of the port configuration, which flat synthesis merged
# into one flop driving all eight partitions. Each write bus's copies of its
# registered read issue would likewise be merged into one register driving
# every select gate. The names are those that the SystemVerilog reader gives
# each instance.
RESET_PIPES            = g_port_reset[0].u_pipe g_port_reset[1].u_pipe g_port_reset[2].u_pipe \
                         g_port_reset[3].u_pipe g_port_reset[4].u_pipe g_port_reset[5].u_pipe \
                         g_port_reset[6].u_pipe g_port_reset[7].u_pipe u_reset_notch u_reset_counters
SELECT_COPIES          = $(foreach b,0 1,$(foreach c,0 1 2 3 4 5 6 7,u_bus$(b).g_copy[$(c)].u_copy) u_bus$(b).u_valid_copy)
export SYNTH_KEEP_MODULES = $(foreach pipe,$(RESET_PIPES),iwb_reset_pipe$$marlin_iwb.$(pipe)) \
                            $(foreach p,0 1 2 3 4 5 6 7,iwb_stage$$marlin_iwb.u_stage$(p)) \
                            $(foreach copy,$(SELECT_COPIES),iwb_select_reg$$marlin_iwb.$(copy))

# clk_core sets the mapping target
export ABC_CLOCK_PERIOD_IN_PS = 853.33

include $(PROJECT_ROOT)/flow/synth/asap7.mk
