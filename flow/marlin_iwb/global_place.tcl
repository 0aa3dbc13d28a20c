# ============================================================================
# global_place.tcl : timing-driven global placement and port buffers
# ============================================================================

source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(BUILD_DIR)/2_3_pdn.odb
read_sdc $::env(TOP_SDC)
set_flow_options

# Port buffers
buffer_ports

# Placement
global_placement -density 0.60 -timing_driven -pad_left 1 -pad_right 1
estimate_parasitics -placement

# Slew, load and long-wire repair
repair_design
report_design_area
write_db $::env(BUILD_DIR)/3_1_place_gp.odb
