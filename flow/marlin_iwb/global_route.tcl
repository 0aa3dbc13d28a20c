# ============================================================================
# global_route.tcl : top global route on M2 to M7
# ============================================================================

source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/figures.tcl
source $::env(FLOW_DIR)/clock.tcl
source flow/common/scan.tcl

# ----------------------------------------------------------------------------
# Upper tree nets on routed estimates
# ----------------------------------------------------------------------------

# Tree nets above the leaves whose loads see high slew
# Such a net drives only buffer inputs. On the global routes its wire, not
# its driver, sets the slew: one net of 27 leaf buffers across the west leg
# reads up to 347 ps, where the placement estimate read under 240 ps. The
# nets with a load over the threshold are found on the first routes and
# split after the repair, before the design is routed again: each gets a
# second driver of the same cell on the same input net, and its loads are
# parted at the median along the longer side of their box. The half nearer
# the first driver stays, the other moves to the new one, placed at that
# half's centre. The loads keep their number of stages.
proc upper_tree_loads { net } {
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm getIoType] eq "OUTPUT" } {
      set driver [$iterm getInst]
    } elseif { [[$iterm getMTerm] getName] ne "A" } {
      return {}
    } else {
      lappend loads $iterm
    }
  }
  if { $driver eq "" || [llength $loads] < 4 || [llength [$net getBTerms]] ||
       [[$driver getMaster] getName] ni [concat $::tree_buffers $::delay_buffer] } {
    return {}
  }
  return [list $driver $loads]
}

proc slow_tree_nets { block threshold } {
  set slow {}
  foreach net [$block getNets] {
    if { [$net getSigType] ne "CLOCK" } {
      continue
    }
    lassign [upper_tree_loads $net] driver loads
    if { $driver eq "" } {
      continue
    }
    set worst 0.0
    foreach iterm $loads {
      set worst [expr { max($worst, [get_property [get_pins [iterm_name $iterm]] slew_max]) }]
    }
    if { $worst > $threshold } {
      utl::info FLW 62 [format "%s: %d loads, %.1f ps worst on the first routes." [$net getName] [llength $loads] $worst]
      lappend slow [$net getName]
    }
  }
  return $slow
}

proc split_tree_nets { block names } {
  foreach name $names {
    set net [$block findNet $name]
    lassign [upper_tree_loads $net] driver loads
    if { $driver eq "" } {
      utl::error FLW 64 "$name is no longer a tree net above the leaves."
    }
    set points [lmap iterm $loads { concat [list $iterm] [pin_location $iterm] }]
    set xs [lmap point $points { lindex $point 1 }]
    set ys [lmap point $points { lindex $point 2 }]
    set axis [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
                     [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2 }]
    set points [lsort -real -index $axis $points]
    set middle [expr { [llength $points] / 2 }]
    set halves [list [lrange $points 0 [expr { $middle - 1 }]] [lrange $points $middle end]]
    set centres [lmap half $halves {
      list [expr { [tcl::mathop::+ {*}[lmap point $half { lindex $point 1 }]] / [llength $half] }] \
           [expr { [tcl::mathop::+ {*}[lmap point $half { lindex $point 2 }]] / [llength $half] }]
    }]
    lassign [pin_location [$driver findITerm Y]] dx dy
    set distances [lmap centre $centres { expr { abs([lindex $centre 0] - $dx) + abs([lindex $centre 1] - $dy) } }]
    set moving [expr { [lindex $distances 0] <= [lindex $distances 1] ? 1 : 0 }]
    set buffer [new_buffer $block [[$driver getMaster] getName] "[$driver getName]_split" {*}[lindex $centres $moving]]
    [$buffer findITerm A] connect [[$driver findITerm A] getNet]
    set new_net [odb::dbNet_create $block "[$driver getName]_split_net"]
    $new_net setSigType CLOCK
    if { [$net getNonDefaultRule] ne "NULL" } {
      $new_net setNonDefaultRule [$net getNonDefaultRule]
    }
    [$buffer findITerm Y] connect $new_net
    foreach point [lindex $halves $moving] {
      set iterm [lindex $point 0]
      $iterm disconnect
      $iterm connect $new_net
    }
    utl::info FLW 63 [format "%s: %d of %d loads moved to %s." $name [llength [lindex $halves $moving]] [llength $loads] [$buffer getName]]
  }
}

# ----------------------------------------------------------------------------
# Constant outputs at their ports
# ----------------------------------------------------------------------------

# Synthesis drives each constant output port through a buffer from a tie
# cell that flops share too, and placement kept the buffer beside that tie:
# wb0_hdr[27] at the east edge was driven from 450 um away with 717 ps of
# slew at SS, and repair leaves a constant net alone. Each such buffer that
# stands more than 20 um from its port moves to the port, inside the core,
# and takes a tie cell of its own beside it; a tie cell left without loads
# goes. Returns the ports so moved.
proc place_constant_ports { block } {
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set inset [expr { 2 * $dbu }]
  set ports {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if { [$bterm getIoType] ne "OUTPUT" || $net eq "NULL" } {
      continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm getIoType] eq "OUTPUT" } {
        set driver [$iterm getInst]
      }
    }
    if { $driver eq "" || ![string match BUF* [[$driver getMaster] getName]] } {
      continue
    }
    set tie ""
    foreach iterm [[[$driver findITerm A] getNet] getITerms] {
      if { [$iterm getIoType] eq "OUTPUT" && [string match TIE* [[[$iterm getInst] getMaster] getName]] } {
        set tie $iterm
      }
    }
    if { $tie eq "" } {
      continue
    }
    set box [$bterm getBBox]
    set x [expr { min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + $inset), [$core xMax] - 2 * $inset) }]
    set y [expr { min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + $inset), [$core yMax] - 2 * $inset) }]
    lassign [$driver getLocation] old_x old_y
    if { abs($x - $old_x) + abs($y - $old_y) <= 20 * $dbu } {
      continue
    }
    $driver setLocation $x $y
    set name [regsub -all {[^A-Za-z0-9_]} [$bterm getName] _]
    set new_tie [odb::dbInst_create $block [[$tie getInst] getMaster] "${name}_eco_tie"]
    $new_tie setLocation [expr { $x - $inset }] $y
    $new_tie setPlacementStatus PLACED
    set tie_net [odb::dbNet_create $block "${name}_eco_tie_net"]
    set old_net [[$driver findITerm A] getNet]
    [$driver findITerm A] disconnect
    [$driver findITerm A] connect $tie_net
    [$new_tie findITerm [[$tie getMTerm] getName]] connect $tie_net
    if { [llength [$old_net getITerms]] == 1 } {
      set old_tie [$tie getInst]
      $tie disconnect
      odb::dbInst_destroy $old_tie
      odb::dbNet_destroy $old_net
    }
    lappend ports [$bterm getName]
  }
  return $ports
}

read_db $::env(BUILD_DIR)/4_shift_hold.odb
set_flow_options
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
free_scan_enable scan_en

# Constant outputs, legal before the routes are made
set ports [place_constant_ports [ord::get_db_block]]
utl::info FLW 84 "Drivers of [llength $ports] constant output ports placed at the port: [join $ports {, }]."
set_placement_padding -global -left 1 -right 1
detailed_placement -max_displacement {400 80}
check_placement -verbose

# Routing resources
# The top's wires cross the partitions and SRAMs on M5 to M7. M1 carries
# only the cells' pins and rails. Each rip-up round takes nearly a minute
# here, so the sparse upper layers are derated less than M2 to M4, where
# the pins are, and the route stops after 20 rounds with what is left.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M4 0.25
set_global_routing_layer_adjustment M5-M7 0.10

global_route -congestion_iterations 20 -allow_congestion -verbose \
  -congestion_report_file $::env(BUILD_DIR)/reports/global_route_congestion.rpt

# Setup repair on the routes
# On placement estimates every path met setup after the tree, but on the
# global routes the bus selects' long wires, from the SRAM groups of the
# south row to the bus registers, missed by up to 180 ps, with slews of
# 300 ps where a small driver met a detour. Slew and setup are repaired on
# the routes here, and the design is routed again. Hold is left as
# the post-tree repair made it, since these estimates put the register tree
# about 50 ps later than extraction does.
estimate_parasitics -global_routing
read_sdc $::env(TOP_SDC)
free_scan_enable scan_en
report_stage_figures "global route, before repair" $::env(BUILD_DIR)/reports/global_route_before_figures.rpt
report_clock_slew "global route, before repair"

# Tree nets above the leaves where a load reads more than 290 ps, 30 ps
# under the limit, on these routes
set slow_nets [slow_tree_nets [ord::get_db_block] [expr { $clock_slew_limit - 30.0 }]]

# The repair below runs on the estimates of these routes, and the design is
# routed again after it. The router's incremental mode is not used: on this
# design its first update after slew repair stops with GRT-0228 (an edge's
# usage read below zero).

# Clock nets stay out of this repair. On the second pass it put wire
# buffers on clk_fab leaf nets, and on the closing build one on a clk_core
# leaf net (wire26526), whose two lockup latches then saw 246 ps of clock-pin
# slew at TT and arrived 110 ps before the register mean.
set block [ord::get_db_block]
set clock_nets {}
foreach net [$block getNets] {
  if { [$net getSigType] eq "CLOCK" } {
    lappend clock_nets [get_nets [$net getName]]
  }
}
# The repair stage's buffers halfway on long partition output nets stay
# too, since the estimate reads those nets as short.
set output_buffers [get_cells -quiet output_buffer_*]
set_dont_touch $clock_nets
repair_design
if { [llength $output_buffers] } {
  set_dont_touch $output_buffers
}
repair_timing -setup -setup_margin 0 -repair_tns 100
if { [llength $output_buffers] } {
  unset_dont_touch $output_buffers
}
unset_dont_touch $clock_nets
split_tree_nets $block $slow_nets
set_placement_padding -global -left 1 -right 1
detailed_placement -max_displacement {400 80}
check_placement -verbose
global_route -congestion_iterations 20 -allow_congestion -verbose

estimate_parasitics -global_routing
report_stage_figures "global route" $::env(BUILD_DIR)/reports/global_route_figures.rpt
report_clock_slew "global route"
report_checks -path_delay max -corner SS -group_path_count 10 -fields {slew cap fanout} -digits 1 > $::env(BUILD_DIR)/reports/global_route_setup.rpt
report_checks -path_delay min -corner FF -group_path_count 10 -digits 1 > $::env(BUILD_DIR)/reports/global_route_hold.rpt
write_db $::env(BUILD_DIR)/5_global_route.odb
