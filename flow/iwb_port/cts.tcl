# ============================================================================
# cts.tcl : iwb_port clock trees for clk_core and rx_clk
# ============================================================================

source flow/iwb_port/corners.tcl
source flow/common/checks.tcl
source flow/common/scan.tcl
source flow/iwb_port/settings.tcl
source flow/iwb_port/figures.tcl

read_db $stage_dir/3_place_dp.odb
set_flow_options
read_constraints $sdc_file
free_scan_enable scan_en
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# North pins off the supply straps
# The pin plan puts the scan pins on the M5 track nearest their share of
# the edge, and the M5 straps run to the die edge, so a few pins landed on
# a strap (shorts at sign-off). Each such pin moves to the nearest M5 track
# that clears every strap and pin by twice the layer's spacing.
set m5      [[ord::get_db_tech] findLayer M5]
set dbu     [$block getDbUnitsPerMicron]
set keep    [expr {2 * [$m5 getSpacing]}]
set tracks  [[$block findTrackGrid $m5] getGridX]
set blocked {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire getTechLayer] ne "NULL" && [[$wire getTechLayer] getName] eq "M5"} {
        lappend blocked [list [$wire xMin] [$wire xMax]]
      }
    }
  }
}
set pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] eq "M5"} {
        lappend pins [list [$bterm getName] [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
      }
    }
  }
}
proc span_is_free {low high spans keep} {
  foreach span $spans {
    if {$low < [lindex $span 1] + $keep && [lindex $span 0] - $keep < $high} {
      return 0
    }
  }
  return 1
}
foreach pin $pins {
  lassign $pin name x_low x_high y_low y_high
  if {[span_is_free $x_low $x_high $blocked $keep]} {
    continue
  }
  set others {}
  foreach other $pins {
    if {[lindex $other 0] ne $name} {
      lappend others [lrange $other 1 2]
    }
  }
  set half  [expr {($x_high - $x_low) / 2}]
  set best  ""
  foreach track $tracks {
    if {[span_is_free [expr {$track - $half}] [expr {$track + $half}] [concat $blocked $others] $keep]
        && ($best eq "" || abs($track - $x_low - $half) < abs($best - $x_low - $half))} {
      set best $track
    }
  }
  place_pin -pin_name $name -layer M5 -placed_status -force_to_die_boundary \
    -location [list [expr {double($best) / $dbu}] [expr {double($y_high) / $dbu}]] \
    -pin_size [list [expr {double($x_high - $x_low) / $dbu}] [expr {double($y_high - $y_low) / $dbu}]]
  puts [format "pins: %s moved from x %.3f to %.3f um, off a supply strap" $name [expr {double($x_low + $half) / $dbu}] [expr {double($best) / $dbu}]]
}

# Port buffers
# Placement leaves the ports on their logic, and sign-off wants a buffer at
# every port that switches. scan_mode is held by case analysis, which
# buffer_ports skips, so it gets its buffer by name.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R
insert_buffer -net [[[$block findBTerm scan_mode] getNet] getName] -buffer_cell BUFx2_ASAP7_75t_R \
  -buffer_name scan_mode_buffer -net_name scan_mode_buffered

# Trees
# Clock wires are estimated on M5 (set_wire_rc -clock), where they will be
# routed, so the builder doesn't pad the tree for the platform's much
# higher clock resistance. The dummy loads that the builder adds to balance
# branches break it with several corners loaded (CTS-0118), so it goes
# without them.
set tree_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12_ASAP7_75t_L}
clock_tree_synthesis \
  -root_buf                     BUFx12_ASAP7_75t_L \
  -buf_list                     $tree_buffers \
  -sink_clustering_enable \
  -sink_clustering_size         20 \
  -sink_clustering_max_diameter 30 \
  -balance_levels \
  -repair_clock_nets \
  -dont_use_dummy_load

# Legal placement around the new buffers
set_placement_padding -global -left 1 -right 1
detailed_placement
check_placement -verbose
global_connect

# Figures with the tree's latency
set ::clock_tree_built 1
read_constraints $sdc_file
free_scan_enable scan_en
estimate_parasitics -placement
file mkdir $stage_dir/reports
report_stage_figures "clock tree" $stage_dir/reports/cts_figures.rpt
report_clock_skew -digits 1

write_db $stage_dir/4_cts.odb
