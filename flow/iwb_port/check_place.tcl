# ============================================================================
# check_place.tcl : iwb_port constraints, supplies and macros after placement
# ============================================================================

source flow/common/libraries.tcl
source flow/common/checks.tcl
source flow/iwb_port/settings.tcl

read_db $stage_dir/3_place_dp.odb
set_flow_options
read_constraints $sdc_file
set block [ord::get_db_block]

check_supplies $block
check_macros $block
check_endpoints
puts "check_place: passed"
