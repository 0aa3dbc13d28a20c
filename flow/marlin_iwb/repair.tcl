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

# Long nets from the partitions' outputs
# On the fourth build, sign-off read 8 pins over the 320 ps slew limit, up
# to 349.6 ps, each at the far end of a net from partition 2's cell_data
# outputs to the stage's first buffer 83 to 89 um away (record top_fourth).
# Routed in the channel beside the partition, such a net carried 5.4 kOhm
# and 38 fF in the extraction, about 205 ps of RC, which no driver strength
# mends (a BUFx12f on a like net read 356 ps), where the wire estimate reads
# 32 Ohm and 0.17 fF a micron. Each net that a partition output drives to
# loads more than 80 um from its pin gets a buffer halfway, which quarters
# the RC of each part. Halfway is taken along the path that leaves the pin
# outward and runs first along the partition's edge, in the channel, since
# the straight midpoint often falls on the partition itself, from where the
# legalizer would put the buffer back beside the pin. The buffers stay out
# of the repair below, which would otherwise take them out again on paths
# that the estimate reads as short.
set dbu [$block getDbUnitsPerMicron]
set output_buffers 0
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] || [[$inst getMaster] getName] ne "iwb_port" } {
    continue
  }
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { [$iterm getIoType] ne "OUTPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL" } {
      continue
    }
    lassign [$iterm getAvgXY] - x0 y0
    set far 0.0
    set sum_x 0.0
    set sum_y 0.0
    set loads 0
    foreach load [$net getITerms] {
      if { [$load getIoType] ne "INPUT" } {
        continue
      }
      lassign [$load getAvgXY] - x y
      set far [expr { max($far, (abs($x - $x0) + abs($y - $y0)) / double($dbu)) }]
      set sum_x [expr { $sum_x + $x }]
      set sum_y [expr { $sum_y + $y }]
      incr loads
    }
    if { $loads == 0 || $far <= 80.0 } {
      continue
    }
    # The pin's edge, and a start 1 um outside it
    set to_edge [dict create \
      east  [expr { [$box xMax] - $x0 }] west  [expr { $x0 - [$box xMin] }] \
      north [expr { [$box yMax] - $y0 }] south [expr { $y0 - [$box yMin] }]]
    set side [lindex [lsort -stride 2 -index 1 -real $to_edge] 0]
    set px [expr { $x0 / double($dbu) }]
    set py [expr { $y0 / double($dbu) }]
    switch $side {
      east  { set px [expr { [$box xMax] / double($dbu) + 1.0 }] }
      west  { set px [expr { [$box xMin] / double($dbu) - 1.0 }] }
      north { set py [expr { [$box yMax] / double($dbu) + 1.0 }] }
      south { set py [expr { [$box yMin] / double($dbu) - 1.0 }] }
    }
    set tx [expr { $sum_x / $loads / $dbu }]
    set ty [expr { $sum_y / $loads / $dbu }]
    set along_y [expr { $side in {east west} }]
    set first  [expr { $along_y ? abs($ty - $py) : abs($tx - $px) }]
    set second [expr { $along_y ? abs($tx - $px) : abs($ty - $py) }]
    set half   [expr { ($first + $second) / 2.0 }]
    set sx [expr { $tx >= $px ? 1.0 : -1.0 }]
    set sy [expr { $ty >= $py ? 1.0 : -1.0 }]
    if { $along_y } {
      if { $half <= $first } {
        set location [list $px [expr { $py + $sy * $half }]]
      } else {
        set location [list [expr { $px + $sx * ($half - $first) }] $ty]
      }
    } else {
      if { $half <= $first } {
        set location [list [expr { $px + $sx * $half }] $py]
      } else {
        set location [list $tx [expr { $py + $sy * ($half - $first) }]]
      }
    }
    set name "output_buffer_$output_buffers"
    insert_buffer -net [$net getName] -buffer_cell BUFx4f_ASAP7_75t_R -buffer_name $name \
      -net_name "${name}_net" -location $location
    incr output_buffers
  }
}
utl::info FLW 84 "Repair: $output_buffers buffers halfway on partition output nets over 80 um."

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
# The halfway buffers are held, and so are the nets from the partition
# pins into them: hold repair that picks a partition pin whose only load is
# a held buffer stops with RSZ-3009 (no load left to buffer). It then
# repairs after the buffer instead.
if { $output_buffers } {
  set_dont_touch [get_cells output_buffer_*]
  set_dont_touch [get_nets -of_objects [get_pins output_buffer_*/A]]
}
repair_timing -setup -setup_margin 0 -repair_tns 100
unset_dont_use [get_lib_cells */HB*]
repair_timing -hold -hold_margin 8 -max_buffer_percent 10
if { $output_buffers } {
  unset_dont_touch [get_cells output_buffer_*]
  unset_dont_touch [get_nets -of_objects [get_pins output_buffer_*/A]]
}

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
