# ============================================================================
# detail_place.tcl : iwb_port design repair and detailed placement
# ============================================================================

source flow/common/libraries.tcl
source flow/common/checks.tcl
source flow/common/scan.tcl
source flow/iwb_port/settings.tcl

read_db $stage_dir/3_place_gp.odb
set_flow_options
read_constraints $sdc_file
free_scan_enable scan_en
set_routing_layers -signal $signal_layers -clock $clock_layers

# Slew, capacitance and fanout
estimate_parasitics -placement
repair_design
global_connect

set_placement_padding -global -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose

write_db $stage_dir/3_place_dp.odb
