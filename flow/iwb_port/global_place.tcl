# ============================================================================
# global_place.tcl : iwb_port timing-driven global placement and chains
# ============================================================================

source flow/common/libraries.tcl
source flow/common/checks.tcl
source flow/common/scan.tcl
source flow/iwb_port/settings.tcl

read_db $stage_dir/2_pdn.odb
set_flow_options
read_constraints $sdc_file
free_scan_enable scan_en
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers

global_placement -timing_driven -routability_driven -density $place_density \
  -pad_left 1 -pad_right 1

# Chains by location
stitch_scan_chains $block $scan_clocks $chain_count $chain_limit
global_connect

write_db $stage_dir/3_place_gp.odb
