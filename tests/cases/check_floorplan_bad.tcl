# ============================================================================
# check_floorplan_bad.tcl : placed iwb_port with a stray pin and chain
# ============================================================================

source flow/common/scan.tcl

read_db build/iwb_port/3_place_dp.odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set side  [expr {double([[$block getDieArea] xMax]) / $dbu}]

# A MAC pin on the north edge
place_pin -pin_name {rx_data[0]} -layer M5 -location [list [expr {$side / 2}] $side] \
  -pin_size {0.024 0.192} -force_to_die_boundary -placed_status

# A clk_core flop spliced into the first rx_clk chain, after its first flop
set domains [register_domains $block {rx_clk clk_core}]
set head [$block findBTerm {scan_in[0]}]
foreach iterm [[$head getNet] getITerms] {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    set first [$iterm getInst]
  }
}
foreach iterm [[[$first findITerm QN] getNet] getITerms] {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    set second [$iterm getInst]
  }
}
dict for {name clock} $domains {
  set stray [$block findInst $name]
  if {$clock eq "clk_core" && [is_scan_flop [[$stray getMaster] getName]]} {
    break
  }
}
[$stray findITerm SI] disconnect
[$stray findITerm SI] connect [[$first findITerm QN] getNet]
[$second findITerm SI] disconnect
[$second findITerm SI] connect [[$stray findITerm QN] getNet]
puts "bad case: rx_data\[0\] on the north edge, [$stray getName] after [$first getName]"

write_db build/iwb_port/check_floorplan_bad.odb
