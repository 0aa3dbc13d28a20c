# ============================================================================
# figures.tcl : top stage figures for the run table
# ============================================================================

# Mean clk_core and rx_clk insertion of the partition's own trees, by
# corner, from its routed database. The partitions' flops are placed at
# their clock pin's arrival plus these figures.
set partition_insertion {SS 155.8 TT 113.9 FF 90.9}
set partition_rx_insertion {SS 231.0 TT 167.9 FF 133.2}

proc cell_area_um2 { block {pattern *} } {
  set dbu [$block getDbUnitsPerMicron]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master getType] != "CORE" || ![string match $pattern [$inst getName]] } {
      continue
    }
    set area [expr { $area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  }
  return $area
}

# Rising arrival at a macro clock pin for each corner, in ps
proc macro_pin_arrivals { pin_name clock } {
  set pin [sta::find_pin $pin_name]
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  set result {}
  if { [dict exists $found $clock] } {
    dict for {corner seconds} [dict get $found $clock] {
      dict set result $corner [expr { $seconds * 1e12 }]
    }
  }
  return $result
}

proc figure_line { channel label value } {
  puts $channel [format "%-40s %s" $label $value]
}

proc spread { values } {
  set low  [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr { [tcl::mathop::+ {*}$values] / [llength $values] }]
  return [format "max %6.1f, mean %6.1f, min %6.1f, skew %5.1f ps, %d pins" $high $mean $low [expr { $high - $low }] [llength $values]]
}

# Timing, tree, hold-buffer and area figures of one stage
proc report_stage_figures { stage file } {
  global corners partition_insertion partition_rx_insertion
  set block [ord::get_db_block]
  set channel [open $file w]

  figure_line $channel "stage" $stage
  figure_line $channel "setup WNS at SS" [format "%.1f ps" [worst_slack -max -corner SS]]
  figure_line $channel "setup TNS at SS" [format "%.1f ps" [total_negative_slack -max -corner SS]]
  foreach corner $corners {
    figure_line $channel "hold WNS at $corner" [format "%.1f ps" [worst_slack -min -corner $corner]]
  }

  # Registers of each clock, then clk_core with SRAM pins and partition flops
  set registers [dict create]
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict for {pin by_corner} $pins {
      dict for {corner seconds} $by_corner {
        dict lappend registers [list $clock $corner] [expr { $seconds * 1e12 }]
      }
    }
  }
  set srams {}
  set partitions {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if { [string match fakeram7_* $master] } {
      lappend srams [$inst getName]/clk
    } elseif { $master == "iwb_port" } {
      lappend partitions [$inst getName]/clk_core
    }
  }
  foreach corner $corners {
    foreach clock {clk_core clk_fab} {
      if { [dict exists $registers [list $clock $corner]] } {
        figure_line $channel "$clock registers at $corner" [spread [dict get $registers [list $clock $corner]]]
      }
    }
    set sram_values [lmap pin $srams { dict get [macro_pin_arrivals $pin clk_core] $corner }]
    set port_values [lmap pin $partitions { expr { [dict get [macro_pin_arrivals $pin clk_core] $corner] + [dict get $partition_insertion $corner] } }]
    set core_values [dict get $registers [list clk_core $corner]]
    set mean [expr { [tcl::mathop::+ {*}$core_values] / [llength $core_values] }]
    figure_line $channel "clk_core SRAM pins at $corner" [spread $sram_values]
    figure_line $channel "clk_core SRAM lead at $corner" [format "%.1f ps" [expr { $mean - [tcl::mathop::+ {*}$sram_values] / [llength $sram_values] }]]
    figure_line $channel "clk_core partition flops at $corner" [spread $port_values]
    figure_line $channel "clk_core through the hierarchy at $corner" [spread [concat $core_values $sram_values $port_values]]
    set rx_values {}
    for { set p 0 } { $p < 8 } { incr p } {
      set arrivals [macro_pin_arrivals u_port$p/rx_clk rx${p}_clk]
      if { [dict exists $arrivals $corner] } {
        lappend rx_values [expr { [dict get $arrivals $corner] + [dict get $partition_rx_insertion $corner] }]
      }
    }
    if { [llength $rx_values] } {
      figure_line $channel "rx clocks, partition flops at $corner" [spread $rx_values]
    }
  }

  set area      [cell_area_um2 $block]
  set taps      [cell_area_um2 $block TAP_*]
  set fill      [cell_area_um2 $block FILL*]
  set logic     [expr { $area - $taps - $fill }]
  set hold_area [cell_area_um2 $block hold*]
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [[$inst getMaster] getType] != "CORE" || [string match TAP_* $name] || [string match FILL* $name] } {
      continue
    }
    incr cells
    if { [string match *_ASAP7_75t_SL [[$inst getMaster] getName]] } {
      incr slvt
    }
  }
  figure_line $channel "cells" $cells
  figure_line $channel "cell area" [format "%.1f um2" $logic]
  figure_line $channel "hold buffer area" [format "%.1f um2, %.2f %%" $hold_area [expr { 100.0 * $hold_area / $logic }]]
  figure_line $channel "SLVT share" [format "%d cells, %.1f %%" $slvt [expr { 100.0 * $slvt / $cells }]]
  close $channel
  puts [exec cat $file]
}
