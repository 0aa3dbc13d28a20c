# ============================================================================
# detail_place.tcl : setup repair and legal placement
# ============================================================================

source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(BUILD_DIR)/3_1_place_gp.odb
read_sdc $::env(TOP_SDC)
set_flow_options
model_sram_clock_lead 60
estimate_parasitics -placement

# Setup repair
repair_timing -setup -setup_margin 0

# Legal placement
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_design_area
write_db $::env(BUILD_DIR)/3_2_place_dp.odb
