# ============================================================================
# scan.tcl : iwb_port scan flop swap
# ============================================================================

source flow/common/libraries.tcl
source flow/common/scan.tcl
source flow/iwb_port/settings.tcl

read_db $stage_dir/2_floorplan.odb
set_flow_options
set block [ord::get_db_block]

set candidates [scan_candidates $block $scan_clocks]
foreach port $scan_clocks {
  puts "scan: $port has [dict size [dict filter $candidates value $port]] scan registers"
}
swap_scan_flops $block $candidates scan_en
connect_gate_test_pins $block scan_en

write_db $stage_dir/2_scan.odb
