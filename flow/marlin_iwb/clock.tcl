# ============================================================================
# clock.tcl : clock feeds, delay balance and arrival figures
# ============================================================================

set tree_buffers   {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_SL}
set feed_buffer    BUFx12_ASAP7_75t_L
set delay_buffer   BUFx4_ASAP7_75t_L
set feed_spacing   80.0
set delay_step     26.0

proc pin_location { term } {
  set box [$term getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }] [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]]
}

proc iterm_name { iterm } {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Mean of early and late rising arrival at a pin, in ps
proc pin_arrival { iterm clock } {
  sta::worst_slack_cmd max
  set pin [sta::find_pin [iterm_name $iterm]]
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if { ![dict exists $found $clock] } {
    error "clock: [iterm_name $iterm] has no $clock arrival"
  }
  set corners [dict get $found $clock]
  return [expr { [lindex [dict values $corners] 0] * 1e12 }]
}

proc mean_register_arrival { clock } {
  lassign [::clock_arrival::measure $clock] name pins means
  return [expr { [lindex [dict values $means] 0] * 1e12 }]
}

proc new_buffer { block master name x y } {
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr { round($x * $dbu) }] [expr { round($y * $dbu) }]
  $inst setPlacementStatus PLACED
  return $inst
}

# The start and points every feed_spacing um along a rectilinear path
# The first buffer sits at the root, so that the port drives only pins.
proc path_points { path } {
  set points [list [lindex $path 0]]
  set carried 0.0
  for { set i 1 } { $i < [llength $path] } { incr i } {
    lassign [lindex $path [expr { $i - 1 }]] x0 y0
    lassign [lindex $path $i] x1 y1
    set length [expr { abs($x1 - $x0) + abs($y1 - $y0) }]
    set along [expr { $::feed_spacing - $carried }]
    while { $along <= $length } {
      set t [expr { $along / $length }]
      lappend points [list [expr { $x0 + $t * ($x1 - $x0) }] [expr { $y0 + $t * ($y1 - $y0) }]]
      set along [expr { $along + $::feed_spacing }]
    }
    set carried [expr { $length - ($along - $::feed_spacing) }]
  }
  lappend points [lindex $path end]
  return $points
}

# A chain of buffers from a source net along a path to clock pins
proc feed_pins { block source iterms path prefix } {
  set net $source
  set i 0
  foreach point [path_points $path] {
    set buffer [new_buffer $block $::feed_buffer "${prefix}_$i" {*}$point]
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block "${prefix}_net_$i"]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    incr i
  }
  foreach iterm $iterms {
    $iterm connect $net
  }
  utl::info FLW 51 [format "%s fed through %d buffers." $prefix $i]
}

# Driver of the net on a pin
proc pin_driver { iterm } {
  foreach other [[$iterm getNet] getITerms] {
    if { [$other getIoType] == "OUTPUT" } {
      return [$other getInst]
    }
  }
  return ""
}

# Adds a buffer ahead of a clock input pin, beside its instance
proc delay_input { block input name } {
  set upstream [$input getNet]
  lassign [[$input getInst] getLocation] x y
  set dbu [$block getDbUnitsPerMicron]
  set buffer [new_buffer $block $::delay_buffer $name [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]]
  $input disconnect
  [$buffer findITerm A] connect $upstream
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $input connect $net
}

# Delays the drivers of pins that arrive early
# Pins on one driver move together, so each driver is judged by its
# earliest pin. The stages needed are rounded to the nearest whole one, so
# that a pin ends within half a stage of its target.
proc balance_pins { block iterms target } {
  for { set round 0 } { $round < 4 } { incr round } {
    set early [dict create]
    foreach iterm $iterms {
      set arrival [pin_arrival $iterm clk_core]
      set driver [pin_driver $iterm]
      if { ![dict exists $early $driver] || $arrival < [dict get $early $driver] } {
        dict set early $driver $arrival
      }
    }
    set moved 0
    dict for {driver arrival} $early {
      set count [expr { max(0, int(round(($target - $arrival) / $::delay_step))) }]
      for { set i 0 } { $i < $count } { incr i } {
        delay_input $block [$driver findITerm A] "[$driver getName]_delay${round}_$i"
      }
      incr moved $count
    }
    if { $moved == 0 } {
      break
    }
    estimate_parasitics -placement
  }
  foreach iterm $iterms {
    utl::info FLW 52 [format "%-28s at %6.1f ps, target %6.1f ps." [iterm_name $iterm] [pin_arrival $iterm clk_core] $target]
  }
}

# Delays a clock's whole tree at its root until its registers reach a target
proc delay_clock_root { block clock target } {
  set root_net [[$block findBTerm $clock] getNet]
  for { set i 0 } { $i < 20 } { incr i } {
    set mean [mean_register_arrival $clock]
    if { $mean >= $target - 10.0 } {
      break
    }
    set loads {}
    foreach iterm [$root_net getITerms] {
      lappend loads $iterm
    }
    set driver [lindex $loads 0]
    lassign [pin_location $driver] x y
    set buffer [new_buffer $block $::delay_buffer "${clock}_root_delay$i" $x $y]
    foreach iterm $loads {
      $iterm disconnect
    }
    [$buffer findITerm A] connect $root_net
    set net [odb::dbNet_create $block "${clock}_root_delay${i}_net"]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    foreach iterm $loads {
      $iterm connect $net
    }
    estimate_parasitics -placement
  }
  utl::info FLW 54 [format "%s registers at %.1f ps mean, target %.1f ps." $clock [mean_register_arrival $clock] $target]
}

# ----------------------------------------------------------------------------
# Leaves
# ----------------------------------------------------------------------------

# A leaf buffer drives clock pins of registers and nothing else
proc drives_only_registers { driver } {
  foreach iterm [[[$driver findITerm Y] getNet] getITerms] {
    if { [$iterm getIoType] == "INPUT" && [[$iterm getMTerm] getName] != "CLK" } {
      return 0
    }
    if { [$iterm getIoType] == "INPUT" && [string match ICG* [[[$iterm getInst] getMaster] getName]] } {
      return 0
    }
  }
  return 1
}

# Delays the early leaves of a register tree
# The builder's trees spread their registers over about 200 ps at SS. Each
# leaf buffer whose registers arrive, on their mean, more than a window
# below the latest leaf gets delay stages ahead of it, rounded to the
# nearest whole stage. The tag keeps the new cells' names apart when the
# leaves are balanced more than once. This raises the
# early registers and leaves the insertion as it was.
proc balance_leaves { block clock window {tag leaf} } {
  for { set round 0 } { $round < 3 } { incr round } {
    set leaves [dict create]
    lassign [::clock_arrival::measure $clock] name pins means
    dict for {pin corners} $pins {
      set inst [sta::sta_to_db_inst [$pin instance]]
      if { [is_latch $inst] } {
        continue
      }
      set driver [pin_driver [$inst findITerm CLK]]
      if { $driver == "" || [[$driver getMaster] getName] ni $::tree_buffers || ![drives_only_registers $driver] } {
        continue
      }
      dict lappend leaves $driver [expr { [lindex [dict values $corners] 0] * 1e12 }]
    }
    set leaf_means [dict map {driver values} $leaves { expr { [tcl::mathop::+ {*}$values] / [llength $values] } }]
    set target [expr { [tcl::mathfunc::max {*}[dict values $leaf_means]] - $window }]
    set moved 0
    dict for {driver mean} $leaf_means {
      set count [expr { max(0, int(round(($target - $mean) / $::delay_step))) }]
      for { set i 0 } { $i < $count } { incr i } {
        delay_input $block [$driver findITerm A] "[$driver getName]_${tag}${round}_$i"
      }
      incr moved $count
    }
    utl::info FLW 56 [format "%s round %d: %d leaves, target %.1f ps, %d delay stages." $clock $round [dict size $leaf_means] $target $moved]
    if { $moved == 0 } {
      break
    }
    estimate_parasitics -placement
  }

  # Registers that hang on a buffer that also drives the tree below it
  # A stage with its wire takes more than the nominal step here, so each
  # round adds at most what the gap allows at a longer step, and the next
  # round measures again.
  for { set round 0 } { $round < 3 } { incr round } {
    set moved 0
    lassign [::clock_arrival::measure $clock] name pins means
    dict for {pin corners} $pins {
      set inst [sta::sta_to_db_inst [$pin instance]]
      if { [is_latch $inst] } {
        continue
      }
      set arrival [expr { [lindex [dict values $corners] 0] * 1e12 }]
      set count [expr { max(0, int(($target - $arrival) / ($::delay_step * 1.25))) }]
      for { set i 0 } { $i < $count } { incr i } {
        delay_input $block [$inst findITerm CLK] "[$inst getName]_${tag}_clock_delay${round}_$i"
      }
      incr moved $count
    }
    utl::info FLW 57 [format "%s round %d: %d delay stages ahead of single registers." $clock $round $moved]
    estimate_parasitics -placement
    if { $moved == 0 } {
      break
    }
  }
}

# The top of the clock gate's or the root's tree that a buffer hangs from
proc tree_top { inst } {
  for { set depth 0 } { $depth < 40 } { incr depth } {
    set input [$inst findITerm A]
    if { $input == "NULL" } {
      return [$inst getName]
    }
    set driver [pin_driver $input]
    if { $driver == "" } {
      return [[$input getNet] getName]
    }
    set inst $driver
  }
  return ""
}

# A register placed far from the rest of its leaf arrives late. Each
# register more than a margin after the mean is moved to the nearest other
# leaf of the same tree (the same clock gate's) whose registers arrive
# within the window, if that leaf is within the distance given.
proc rehome_late_registers { block clock margin window distance } {
  lassign [::clock_arrival::measure $clock] name pins means
  set mean [expr { [lindex [dict values $means] 0] * 1e12 }]
  set leaves [dict create]
  set late {}
  dict for {pin corners} $pins {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if { [is_latch $inst] } {
      continue
    }
    set arrival [expr { [lindex [dict values $corners] 0] * 1e12 }]
    set driver [pin_driver [$inst findITerm CLK]]
    if { $driver == "" || [[$driver getMaster] getName] ni $::tree_buffers } {
      continue
    }
    dict lappend leaves $driver $arrival
    if { $arrival > $mean + $margin } {
      lappend late [list $inst $driver]
    }
  }
  set candidates {}
  dict for {driver values} $leaves {
    set leaf_mean [expr { [tcl::mathop::+ {*}$values] / [llength $values] }]
    if { $leaf_mean < $mean + $window } {
      lappend candidates [list $driver [tree_top $driver] {*}[pin_location [$driver findITerm Y]]]
    }
  }
  set moved 0
  foreach entry $late {
    lassign $entry inst driver
    set top [tree_top $driver]
    lassign [pin_location [$inst findITerm CLK]] x y
    set best ""
    set best_distance $distance
    foreach candidate $candidates {
      lassign $candidate other other_top cx cy
      if { $other == $driver || $other_top != $top } {
        continue
      }
      set d [expr { abs($cx - $x) + abs($cy - $y) }]
      if { $d < $best_distance } {
        set best $other
        set best_distance $d
      }
    }
    if { $best != "" } {
      set iterm [$inst findITerm CLK]
      $iterm disconnect
      $iterm connect [[$best findITerm Y] getNet]
      incr moved
    }
  }
  utl::info FLW 59 [format "%s: %d of %d late registers moved to a nearer leaf." $clock $moved [llength $late]]
  estimate_parasitics -placement
}

# A lockup latch opens on the falling edge, which the tree's buffers pass
# about 35 ps later than the rising edge at SS, so a latch on a leaf arrives
# after every register there.
proc is_latch { inst } {
  return [string match DLL* [[$inst getMaster] getName]]
}

# Late lockup latches on taps of their own
# A latch opens on the falling edge and arrives 35 to 45 ps after its
# leaf's registers. Moving its pin up the tree put it on a wide upper net,
# whose estimated wire took another shape and made other leaves later by
# up to 94 ps; moving it onto a leaf or delay-chain net nearby loaded that
# net and made its registers 34 ps later. Each latch after the limit gets a
# buffer of its own instead, placed on the input pin of a tree or delay
# buffer of its own tree within the distance given, so that the tapped net
# gains one pin where it already has one. The tap is the one whose arrival,
# plus the latch's present offset from its leaf's input, comes nearest the
# target without passing it by more than a few picoseconds. A net takes at
# most tap_limit taps, and none once it has tap_net_loads loads, so that
# the input slew of the tapped nets' loads stays under the 320 ps limit on
# routed wires; a latch that finds no tap stays on its leaf.
set tap_limit      2
set tap_net_loads  24

proc tap_latches { block clock limit target distance } {
  lassign [::clock_arrival::measure $clock] name pins means
  set late {}
  dict for {pin corners} $pins {
    set inst [sta::sta_to_db_inst [$pin instance]]
    set arrival [expr { [lindex [dict values $corners] 0] * 1e12 }]
    if { [is_latch $inst] && $arrival > $limit } {
      set driver [pin_driver [$inst findITerm CLK]]
      if { $driver ne "" && [$driver findITerm A] ne "NULL" } {
        lappend late [list $inst $driver $arrival]
      }
    }
  }
  set taps {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] ni [concat $::tree_buffers $::delay_buffer] } {
      continue
    }
    set input [$inst findITerm A]
    if { [$input getNet] eq "NULL" || [[$input getNet] getSigType] ne "CLOCK" } {
      continue
    }
    if { [catch { pin_arrival $input $clock } tap_arrival] } {
      continue
    }
    lappend taps [list $input [tree_top $inst] $tap_arrival {*}[pin_location $input]]
  }
  set tapped 0
  set taps_on [dict create]
  foreach entry $late {
    lassign $entry inst driver arrival
    set top [tree_top $driver]
    set offset [expr { $arrival - [pin_arrival [$driver findITerm A] $clock] }]
    set wanted [expr { $target - $offset }]
    lassign [pin_location [$inst findITerm CLK]] x y
    set best ""
    set best_error Inf
    foreach tap $taps {
      lassign $tap input tap_top tap_arrival cx cy
      if { $tap_top != $top || $tap_arrival > $wanted + 5.0 || abs($cx - $x) + abs($cy - $y) > $distance } {
        continue
      }
      set tap_net [$input getNet]
      if { [dict exists $taps_on [$tap_net getName]] && [dict get $taps_on [$tap_net getName]] >= $::tap_limit } {
        continue
      }
      if { [llength [$tap_net getITerms]] >= $::tap_net_loads + 1 } {
        continue
      }
      set error [expr { abs($tap_arrival - $wanted) }]
      if { $error < $best_error } {
        set best $tap
        set best_error $error
      }
    }
    if { $best eq "" } {
      continue
    }
    lassign $best input tap_top tap_arrival cx cy
    dict incr taps_on [[$input getNet] getName]
    set buffer [new_buffer $block $::delay_buffer "[$inst getName]_tap" $cx $cy]
    [$buffer findITerm A] connect [$input getNet]
    set net [odb::dbNet_create $block "[$inst getName]_tap_net"]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    set iterm [$inst findITerm CLK]
    $iterm disconnect
    $iterm connect $net
    incr tapped
  }
  utl::info FLW 60 [format "%s: %d of %d late latches on taps of their own, on %d nets." $clock $tapped [llength $late] [dict size $taps_on]]
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

# Slew at the input pins of clock nets, against sign-off's 320 ps limit
# The repairs leave leaf clock nets alone and read the other clock nets on
# estimated wires, so the worst of them is reported at each stage that
# reads the trees. The figure is the worst over the corners loaded.
set clock_slew_limit 320.0

proc report_clock_slew { stage } {
  set worst 0.0
  set worst_pin ""
  set over 0
  set loads 0
  set widest ""
  foreach net [[ord::get_db_block] getNets] {
    if { [$net getSigType] ne "CLOCK" } {
      continue
    }
    set count 0
    foreach iterm [$net getITerms] {
      if { [$iterm getIoType] ne "INPUT" } {
        continue
      }
      incr count
      set pin [get_pins [iterm_name $iterm]]
      set slew [get_property $pin slew_max]
      if { $slew > $::clock_slew_limit } {
        incr over
      }
      if { $slew > $worst } {
        set worst $slew
        set worst_pin [iterm_name $iterm]
      }
    }
    if { $count > $loads } {
      set loads $count
      set widest [$net getName]
    }
  }
  utl::info FLW 61 [format "%s: clock-net input slew worst %.1f ps at %s, %d pins over %.0f ps; widest clock net %s, %d loads." \
                      $stage $worst $worst_pin $over $::clock_slew_limit $widest $loads]
}

# Arrival of registers, SRAM pins and partition pins of clk_core, with the
# partitions' flops estimated from their own insertion
proc report_clock_figures { file } {
  set channel [open $file w]
  foreach clock {clk_core clk_fab} {
    lassign [::clock_arrival::measure $clock] name pins means
    set values {}
    dict for {pin corners} $pins {
      lappend values [expr { [lindex [dict values $corners] 0] * 1e12 }]
    }
    puts $channel [format "%-8s registers   %5d pins  min %6.1f  mean %6.1f  max %6.1f ps" $clock [llength $values] \
                     [tcl::mathfunc::min {*}$values] [expr { [tcl::mathop::+ {*}$values] / [llength $values] }] [tcl::mathfunc::max {*}$values]]
  }
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if { $master == "iwb_port" } {
      set iterm [$inst findITerm clk_core]
    } elseif { [string match fakeram7_* $master] } {
      set iterm [$inst findITerm clk]
    } else {
      continue
    }
    if { [$iterm getNet] != "NULL" } {
      puts $channel [format "%-28s %6.1f ps" [iterm_name $iterm] [pin_arrival $iterm clk_core]]
    }
  }
  close $channel
  puts [exec cat $file]
}
