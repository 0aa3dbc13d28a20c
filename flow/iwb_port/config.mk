# ============================================================================
# config.mk : iwb_port synthesis
# ============================================================================

PROJECT_ROOT          := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export DESIGN_NAME     = iwb_port
export DESIGN_NICKNAME = iwb_port

# The staging RAM wrapper belongs to the top
export VERILOG_FILES   = $(sort $(filter-out %/iwb_stage_ram.sv,$(wildcard $(PROJECT_ROOT)/rtl/lib/*.sv))) \
                         $(sort $(wildcard $(PROJECT_ROOT)/rtl/port/*.sv))
export SDC_FILE        = $(PROJECT_ROOT)/constraints/iwb_port_func.sdc

# clk_core sets the mapping target
export ABC_CLOCK_PERIOD_IN_PS = 853.33

include $(PROJECT_ROOT)/flow/synth/asap7.mk
