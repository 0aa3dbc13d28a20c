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

# Placement without a scan enable tree
# The placer's own repair buffered the scan enable's 4,369 pins as it saw
# fit, from 97 mixed buffers to 161 BUFx16f_R when five north pins moved by
# 0.2 um, and the larger tree left the partition 0.6 points over its
# utilization after the area stage. The enable is left alone here and gets
# its own tree below.
set enable_net [get_nets [[[$block findBTerm scan_en] getNet] getName]]
set_dont_touch $enable_net
global_placement -timing_driven -routability_driven -density $place_density \
  -pad_left 1 -pad_right 1
unset_dont_touch $enable_net
build_enable_tree $block scan_en $enable_leaf $enable_buffer

# Chains by location
stitch_scan_chains $block $scan_clocks $chain_count $chain_limit
global_connect

write_db $stage_dir/3_place_gp.odb
