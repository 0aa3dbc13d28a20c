# ============================================================================
# mac_hold.tcl : hold chains on the MAC inputs
# ============================================================================

# Hold repair sizes a chain by the worst slack of any corner and counts it
# in cell delays of the fast corner. The MAC inputs miss hold by most at
# SS, where the rx_clk tree is longest, so their chains came out about 40%
# longer than FF needs, in HB4xp67_R cells, whose SS delay in a placed
# chain is about 3.4 times their FF delay. That spent the setup room that
# flat timing keeps for them. Each MAC input gets its chain here instead,
# of BUFx2_SL (about 2.2 times placed, the lowest of the kit's buffers and
# delay cells), grown until it holds at every corner. The chain goes
# between the pin and the input buffer, so that the register sees a sharp
# edge and a short setup time. The stage places the cells legally between
# passes, since their wires add a third to their delay.
#
# Fifteen BUFx2_SL a chain put 2,015 cells beside the MAC pins, and global
# routing overflowed there. The first pass of a stage may therefore lay
# whole bulk cells (HB4xp67_SL, 31 ps at FF placed, 2.4 times that at SS)
# short of the goal. The next passes finish in BUFx2_SL, counted first in
# its FF delay (12.5 ps) and then in what the cells of the pass before
# gave.

namespace eval mac_hold {
  variable added  [dict create]
  variable before [dict create]
  variable cell   ""
}

# One pass over the MAC inputs, returning the number of cells added
proc mac_hold_pass {goal bulk_cell} {
  upvar #0 mac_hold::added added mac_hold::before before mac_hold::cell last_cell
  set block  [ord::get_db_block]
  set dbu    [$block getDbUnitsPerMicron]
  set inputs [get_ports {rx_valid rx_sop rx_eop rx_err rx_empty* rx_data*}]
  set cell   [expr {$bulk_cell ne "" ? $bulk_cell : "BUFx2_ASAP7_75t_SL"}]
  set last   [expr {$cell eq $last_cell ? $added : [dict create]}]
  set added  [dict create]
  set plan   {}

  # Each search frees the paths of the one before, so names are kept
  set paths  [find_timing_paths -path_delay min -from $inputs -group_path_count 1000 -endpoint_path_count 1]
  set ends   [lmap path $paths {list [get_property $path endpoint] [get_full_name [get_property $path startpoint]]}]
  foreach end $ends {
    lassign $end endpoint port
    set cells 0
    foreach corner $::corners {
      set slack [get_property [lindex [find_timing_paths -path_delay min -corner $corner -to $endpoint] 0] slack]
      if {$slack < $goal && $bulk_cell ne ""} {
        set step  [expr {$corner eq "FF" ? 31.0 : 1e9}]
        set cells [expr {max($cells, int(floor(($goal - $slack) / $step)))}]
      } elseif {$slack < $goal} {
        if {![dict exists $last $port]} {
          set step [expr {$corner eq "FF" ? 12.5 : 1e9}]
        } else {
          set step [expr {max(3.0, ($slack - [dict get $before $port $corner]) / [dict get $last $port])}]
        }
        set cells [expr {max($cells, int(ceil(($goal - $slack) / $step)))}]
      }
      dict set before $port $corner $slack
    }
    if {$cells} {
      lappend plan $port $cells
    }
  }
  puts [format "MAC input hold: %d inputs short of %.0f ps, %d %s added" [expr {[llength $plan] / 2}] $goal \
    [tcl::mathop::+ 0 {*}[lmap {port cells} $plan {set cells}]] $cell]

  foreach {port cells} $plan {
    set port_net [[$block findBTerm $port] getNet]
    lassign [[lindex [$port_net getITerms] 0] getAvgXY] found x y
    for {set count 0} {$count < $cells} {incr count} {
      set load [sta::find_pin [string map {\\ {}} [[lindex [$port_net getITerms] 0] getName]]]
      insert_buffer -load_pins $load -buffer_cell $cell -buffer_name hold_mac \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
    dict set added $port $cells
  }
  set last_cell $cell
  return [tcl::mathop::+ 0 {*}[dict values $added]]
}
