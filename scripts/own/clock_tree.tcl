# ============================================================================
# clock_tree.tcl : clock arrival and slew at every tree pin
# ============================================================================

suppress_msg 1212
foreach lib $::env(CT_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(CT_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(CT_TOP)

# Parasitics, a partition's file under each instance in the block
foreach {path spef} $::env(CT_SPEFS) {
  if {$path eq "-"} {
    read_spef $spef
  } else {
    foreach instance [get_cells $path] {
      read_spef -path [get_full_name $instance] $spef
    }
  }
}

set ::flat_hierarchy 1
set ::clock_tree_built 1
read_sdc $::env(CT_SDC)

# Insertion and skew are tree figures, so the SDC's OCV derates are taken off
set_timing_derate -early 1.0
set_timing_derate -late 1.0
report_parasitic_annotation
report_worst_slack -max

# ============================================================================
# Tree walk
# ============================================================================

# Cells that carry the clock on to their outputs
proc is_tree_cell {master} {
  return [regexp {^(BUF|INV|CKINV|CKBUF|HB|ICG)} $master]
}

proc arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  return [expr {$value eq "" ? "INF" : $value}]
}

foreach clock [all_clocks] {
  set name [get_name $clock]
  set sources [get_property $clock sources]
  if {![llength $sources]} {
    continue
  }
  set tree_pins {}
  set sinks {}
  set others 0
  set queue {}
  set seen [dict create]
  foreach source $sources {
    set pin [sta::find_pin [get_full_name $source]]
    lappend queue $pin
    lappend tree_pins $pin
  }
  set root [arrival [lindex $queue 0]]

  while {[llength $queue]} {
    set driver [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set iterator [$driver connected_pin_iterator]
    while {[$iterator has_next]} {
      set pin [$iterator next]
      if {[$pin is_hierarchical] || [$pin is_top_level_port] || [$pin is_driver]} {
        continue
      }
      set key [get_full_name $pin]
      if {[dict exists $seen $key]} {
        continue
      }
      dict set seen $key 1
      lappend tree_pins $pin
      set instance [$pin instance]
      set master [get_property $instance ref_name]
      if {[is_tree_cell $master] && [get_property $pin direction] eq "input" && ![string match *SE [get_name $pin]] \
          && ![string match *ENA [get_name $pin]]} {
        foreach output [get_pins -of_objects $instance -filter "direction == output"] {
          set out [sta::find_pin [get_full_name $output]]
          lappend tree_pins $out
          lappend queue $out
        }
      } elseif {[get_property $pin is_register_clock] || [string match fakeram7_* $master]} {
        lappend sinks $pin
      } else {
        incr others
      }
    }
  }

  # Insertion and skew over the sinks
  set low INF
  set high -INF
  set low_pin none
  set high_pin none
  foreach pin $sinks {
    set value [arrival $pin]
    if {$value eq "INF"} {
      continue
    }
    if {$low eq "INF" || $value < $low} {
      set low $value
      set low_pin [get_full_name $pin]
    }
    if {$high eq "-INF" || $value > $high} {
      set high $value
      set high_pin [get_full_name $pin]
    }
  }
  if {$low ne "INF"} {
    set low [expr {$low - $root}]
    set high [expr {$high - $root}]
  }
  set srams 0
  foreach pin $sinks {
    if {[string match fakeram7_* [get_property [$pin instance] ref_name]]} {
      incr srams
    }
  }
  puts "SINKS $name [llength $sinks] $srams $others $low $high $low_pin $high_pin"

  # Slew at every tree pin
  set worst 0.0
  set worst_pin none
  foreach pin $tree_pins {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  puts "SLEW $name [llength $tree_pins] $worst $worst_pin"
}
puts "END"
