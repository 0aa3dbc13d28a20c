# ============================================================================
# repair.tcl : setup and hold repair on the built trees
# ============================================================================

source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/figures.tcl
source flow/common/scan.tcl
read_db $::env(BUILD_DIR)/4_cts.odb
set_flow_options
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]

# Port buffers that placement left out
# buffer_ports skips clock ports and ports under case analysis, and sign-off
# wants a buffer at every port that switches. Each MAC clock, whose only
# load is its partition, gets one beside its pin, and scan_mode one by name.
proc port_location { name } {
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }] [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]]
}
for { set p 0 } { $p < 8 } { incr p } {
  insert_buffer -net [[[$block findBTerm rx${p}_clk] getNet] getName] -buffer_cell BUFx12_ASAP7_75t_L \
    -buffer_name rx${p}_clk_buffer -net_name rx${p}_clk_buffered -location [port_location rx${p}_clk]
}
insert_buffer -net [[[$block findBTerm scan_mode] getNet] getName] -buffer_cell BUFx2_ASAP7_75t_R \
  -buffer_name scan_mode_buffer -net_name scan_mode_buffered -location [port_location scan_mode]

# The top's own chains start at scan_in[128] to [131], which the placement
# stage links to their first flops after the port buffers are placed, so
# on the third build scan_in[131] met its flop with no buffer (record
# top_closing). Each such port whose net reaches a flop directly gets one.
for { set index 128 } { $index < 132 } { incr index } {
  set port "scan_in\[$index\]"
  set net [[$block findBTerm $port] getNet]
  set buffered 0
  foreach iterm [$net getITerms] {
    if { [string match BUF* [[[$iterm getInst] getMaster] getName]] } {
      set buffered 1
    }
  }
  if { !$buffered } {
    insert_buffer -net [$net getName] -buffer_cell BUFx2_ASAP7_75t_R \
      -buffer_name scan_in_buffer_$index -net_name scan_in_buffered_$index -location [port_location $port]
  }
}

# Constraints on the propagated trees
# The port budgets count from the mean register arrival, which exists only
# once the tree is built, so the SDC is read again with the flag set. The
# scan enable stays free, so that the shift paths get hold repair too. The
# SDC picks its reference register from the arrivals at the time it is
# read, so the wires are estimated first: read on a routed database before
# its parasitics, the SDC put the write-bus outputs' budget 38.8 ps later
# than sign-off's reading (record top_fourth).
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
free_scan_enable scan_en

# Slew and load
# Leaf clock nets stay out of slew repair. On the third build a wire buffer
# that this repair put on a fabric leaf net gave u_reset_fab.stage1_n 63.4
# ps of clock-pin slew at TT against 60 ps at sign-off (record
# top_closing), and wire buffers on leaves move arrivals that the tree stage
# has balanced. The nets above the leaves keep their repair.
set leaf_nets {}
foreach net [$block getNets] {
  if { [$net getSigType] ne "CLOCK" } {
    continue
  }
  foreach iterm [$net getITerms] {
    if { [$iterm getIoType] eq "INPUT" && [[$iterm getMTerm] getName] in {CLK clk} } {
      lappend leaf_nets [get_nets [$net getName]]
      break
    }
  }
}
set_dont_touch $leaf_nets
repair_design
unset_dont_touch $leaf_nets

# Setup, then hold
# The HB delay cells are freed for hold alone. Hold repair may add buffers
# up to 10% of the instance count, and their area share, whose limit is
# 10%, is reported with the figures.
repair_timing -setup -setup_margin 0 -repair_tns 100
unset_dont_use [get_lib_cells */HB*]
repair_timing -hold -hold_margin 8 -max_buffer_percent 10

# Legal placement
# Repair puts buffers on long wires where they fall, some over a partition,
# from where the nearest free site can be 40 um away.
set_placement_padding -global -left 1 -right 1
detailed_placement -max_displacement {2000 400}
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
report_stage_figures "post-tree repair" $::env(BUILD_DIR)/reports/repair_figures.rpt
report_checks -path_delay max -corner SS -group_path_count 10 -fields {slew cap fanout} -digits 1 > $::env(BUILD_DIR)/reports/repair_setup.rpt
report_checks -path_delay min -corner FF -group_path_count 10 -digits 1 > $::env(BUILD_DIR)/reports/repair_hold.rpt
write_db $::env(BUILD_DIR)/4_repair.odb
