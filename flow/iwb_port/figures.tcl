# ============================================================================
# figures.tcl : iwb_port stage figures for the run table
# ============================================================================

# Cell area in square microns, with or without taps and fill
proc cell_area_um2 {block {pattern *}} {
  set dbu  [$block getDbUnitsPerMicron]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || ![string match $pattern [$inst getName]]} {
      continue
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  return $area
}

# Tree latency of every register clock pin, by clock and corner
# The mean of early and late arrival is taken, as for the port budgets.
# Clock gates are no sinks and are left out.
proc clock_latency_table {} {
  set table [dict create]
  dict for {clock pins} [::clock_arrival::latencies] {
    dict for {pin corners} $pins {
      dict for {corner seconds} $corners {
        dict lappend table [list $clock $corner] [expr {$seconds * 1e12}]
      }
    }
  }
  return $table
}

# Worst slew at the register clock pins of one corner, in ps
proc clock_pin_slew {corner} {
  set scenes [list [sta::find_scene $corner]]
  set worst 0.0
  set worst_pin ""
  foreach pin [sta::all_registers -clock_pins] {
    set vertex [lindex [$pin vertices] 0]
    foreach transition {rise fall} {
      set slew [sta::Vertex_slew_scenes_string $vertex $transition $scenes max 0 2]
      if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
      }
    }
  }
  return [list $worst $worst_pin]
}

proc figure_line {channel label value} {
  puts $channel [format "%-34s %s" $label $value]
}

# Timing, tree, area and threshold figures of one stage
# Setup is read at SS, hold at every corner that the session holds.
proc report_stage_figures {stage file {corners {SS TT FF}}} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set core  [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set channel [open $file w]

  figure_line $channel "stage" $stage
  figure_line $channel "setup WNS at SS" [format "%.1f ps" [worst_slack -max -corner SS]]
  figure_line $channel "setup TNS at SS" [format "%.1f ps" [total_negative_slack -max -corner SS]]
  foreach corner $corners {
    figure_line $channel "hold WNS at $corner" [format "%.1f ps" [worst_slack -min -corner $corner]]
  }

  dict for {key values} [clock_latency_table] {
    lassign $key clock corner
    if {$corner in $corners} {
      set low  [tcl::mathfunc::min {*}$values]
      set high [tcl::mathfunc::max {*}$values]
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      figure_line $channel "$clock insertion at $corner" [format "%.1f ps max, %.1f mean, skew %.1f ps, %d pins" $high $mean [expr {$high - $low}] [llength $values]]
    }
  }
  if {"TT" in $corners} {
    lassign [clock_pin_slew TT] slew pin
    figure_line $channel "clock pin slew at TT" [format "%.1f ps at %s" $slew $pin]
  }

  set area      [cell_area_um2 $block]
  set taps      [cell_area_um2 $block TAP_*]
  set fill      [cell_area_um2 $block FILL*]
  set logic     [expr {$area - $taps - $fill}]
  set hold_area [cell_area_um2 $block hold*]
  set cells 0
  set slvt  0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] getType] ne "CORE" || [string match TAP_* $name] || [string match FILL* $name]} {
      continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
      incr slvt
    }
  }
  figure_line $channel "cells" $cells
  figure_line $channel "cell area" [format "%.1f um2" $logic]
  figure_line $channel "utilization" [format "%.1f %%" [expr {100.0 * ($logic + $taps) / $core_area}]]
  figure_line $channel "hold buffer area" [format "%.1f um2, %.2f %%" $hold_area [expr {100.0 * $hold_area / $logic}]]
  figure_line $channel "SLVT share" [format "%d cells, %.1f %%" $slvt [expr {100.0 * $slvt / $cells}]]
  close $channel
  puts [exec cat $file]
}

# Arrival of the registers that take the MAC inputs against the mean of
# every rx_clk register, one line a corner. Sign-off wants each port
# register within 5% of the period of that mean, 64 ps.
proc report_mac_registers {channel inputs} {
  set registers [dict create]
  foreach path [find_timing_paths -path_delay max -from $inputs -group_path_count 1000 -endpoint_path_count 1] {
    dict set registers [get_full_name [get_cells -of_objects [get_property $path endpoint]]] 1
  }
  set all   [dict create]
  set taken [dict create]
  dict for {pin corners} [dict get [::clock_arrival::latencies] rx_clk] {
    set taking [dict exists $registers [get_full_name [get_cells -of_objects $pin]]]
    dict for {corner seconds} $corners {
      dict lappend all $corner [expr {$seconds * 1e12}]
      if {$taking} {
        dict lappend taken $corner [expr {$seconds * 1e12}]
      }
    }
  }
  set failed 0
  dict for {corner values} $taken {
    set mean  [expr {[tcl::mathop::+ {*}[dict get $all $corner]] / [llength [dict get $all $corner]]}]
    set own   [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set early [expr {[tcl::mathfunc::min {*}$values] - $mean}]
    set late  [expr {[tcl::mathfunc::max {*}$values] - $mean}]
    if {max(-$early, $late) > 64.0} {
      incr failed
    }
    puts $channel [format "MAC registers %-2s  %d at %.1f ps, rx_clk mean %.1f ps, from it %.1f to %.1f ps" \
      $corner [llength $values] $own $mean $early $late]
  }
  return $failed
}

# Worst setup and hold of the MAC inputs and pause at each corner
proc report_mac_reading {channel reading} {
  set inputs [get_ports {rx_valid rx_sop rx_eop rx_err rx_empty* rx_data*}]
  set failed 0
  foreach corner {SS TT FF} {
    set line [format "%-9s %-2s" $reading $corner]
    foreach {name side} {inputs max inputs min pause max pause min} {
      if {$name eq "inputs"} {
        set paths [find_timing_paths -path_delay $side -corner $corner -from $inputs]
      } else {
        set paths [find_timing_paths -path_delay $side -corner $corner -to [get_ports rx_pause]]
      }
      set slack [get_property [lindex $paths 0] slack]
      set floor [expr {$side eq "min" ? 5.0 : 0.0}]
      if {$slack < $floor} {
        incr failed
      }
      append line [format "  %s %s %7.1f" $name [expr {$side eq "max" ? "setup" : "hold"}] $slack]
    }
    puts $channel $line
  }
  return $failed
}

# Both readings of the MAC interface into one report
# The session's SDC counts the MAC inputs from the rx_clk edge at the pin,
# as the top sees them. Flat timing counts them from the mean arrival of
# every rx_clk register, so the SDC is read again that way, which leaves
# the session in that reading. Hold must keep 5 ps in both.
proc report_mac_readings {file sdc} {
  set inputs  [get_ports {rx_valid rx_sop rx_eop rx_err rx_empty* rx_data*}]
  set channel [open $file w]
  set failed  [report_mac_reading $channel edge]
  set ::mac_reading mean
  read_constraints $sdc
  incr failed [report_mac_reading $channel mean]
  incr failed [report_mac_registers $channel $inputs]
  puts $channel [expr {$failed ? "MAC readings: FAIL, $failed figures short" : "MAC readings: PASS"}]
  close $channel
  puts [exec cat $file]
}
