# ============================================================================
# pins.tcl : pin plan by edge
# ============================================================================

# Ports of one bus, from bit 0 upward
proc bus_ports {block name} {
  set bits {}
  foreach bterm [$block getBTerms] {
    set port [$bterm getName]
    if {$port eq $name} {
      return [list $port]
    }
    if {[string match "$name\\\[*\\\]" $port] && [regexp {\[([0-9]+)\]$} $port -> bit]} {
      lappend bits [list $bit $port]
    }
  }
  if {![llength $bits]} {
    error "pin plan: no port matches $name"
  }
  set ports {}
  foreach item [lsort -integer -index 0 $bits] {
    lappend ports [lindex $item 1]
  }
  return $ports
}

# Ports of one group in plan order
proc plan_group_ports {block names} {
  set ports {}
  foreach name $names {
    if {[llength $name] == 1} {
      lappend ports {*}[bus_ports $block $name]
      continue
    }
    set buses {}
    foreach bus $name {
      lappend buses [bus_ports $block $bus]
    }
    set width [llength [lindex $buses 0]]
    for {set i 0} {$i < $width} {incr i} {
      foreach bus $buses {
        lappend ports [lindex $bus $i]
      }
    }
  }
  return $ports
}

# Nearest track of a layer
proc nearest_track {block layer_name direction coordinate} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid  [$block findTrackGrid $layer]
  set tracks [expr {$direction eq "y" ? [$grid getGridY] : [$grid getGridX]}]
  set best [lindex $tracks 0]
  foreach track $tracks {
    if {abs($track - $coordinate) < abs($best - $coordinate)} {
      set best $track
    }
  }
  return $best
}

# Nearest track of a layer whose pin clears every span by keep
proc clear_track {block layer_name coordinate half spans keep} {
  set layer  [[ord::get_db_tech] findLayer $layer_name]
  set tracks [[$block findTrackGrid $layer] getGridX]
  set best ""
  foreach track $tracks {
    if {[span_is_free [expr {$track - $half}] [expr {$track + $half}] $spans $keep]
        && ($best eq "" || abs($track - $coordinate) < abs($best - $coordinate))} {
      set best $track
    }
  }
  if {$best eq ""} {
    error "pin plan: no free $layer_name track near $coordinate"
  }
  return $best
}

proc span_is_free {low high spans keep} {
  foreach span $spans {
    if {$low < [lindex $span 1] + $keep && [lindex $span 0] - $keep < $high} {
      return 0
    }
  }
  return 1
}

# Supply straps of a layer as x spans
proc strap_spans {block layer_name} {
  set spans {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire getTechLayer] ne "NULL" && [[$wire getTechLayer] getName] eq $layer_name} {
          lappend spans [list [$wire xMin] [$wire xMax]]
        }
      }
    }
  }
  return [lsort -unique $spans]
}

# Signal pins of a layer as x spans
proc edge_pin_spans {block layer_name} {
  set pins {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] eq $layer_name} {
          lappend pins [list [$bterm getName] [$box xMin] [$box xMax]]
        }
      }
    }
  }
  return $pins
}

# Places every group of the plan on its edge
# Pins on the north and south edges clear the x spans in straps, and each
# other, by twice their layer's spacing.
proc place_pin_plan {block plan side_layer north_layer pin_length {straps {}}} {
  set die    [$block getDieArea]
  set width  [expr {[$die xMax] - [$die xMin]}]
  set height [expr {[$die yMax] - [$die yMin]}]
  set dbu    [$block getDbUnitsPerMicron]
  set placed {}
  set north [[ord::get_db_tech] findLayer $north_layer]
  set keep  [expr {2 * [$north getSpacing]}]
  set half  [expr {[$north getWidth] / 2}]
  set taken $straps
  foreach {group edge low high names} $plan {
    set ports [plan_group_ports $block $names]
    set count [llength $ports]
    set side  [expr {$edge in {west east} ? $height : $width}]
    set step  [expr {($high - $low) * $side / $count}]
    set index 0
    foreach port $ports {
      set along [expr {round($low * $side + ($index + 0.5) * $step)}]
      switch $edge {
        west  { set x [$die xMin]; set y [nearest_track $block $side_layer y $along]; set layer $side_layer }
        east  { set x [$die xMax]; set y [nearest_track $block $side_layer y $along]; set layer $side_layer }
        north { set y [$die yMax]; set x [clear_track $block $north_layer $along $half $taken $keep]; set layer $north_layer }
        south { set y [$die yMin]; set x [clear_track $block $north_layer $along $half $taken $keep]; set layer $north_layer }
      }
      if {$edge in {north south}} {
        lappend taken [list [expr {$x - $half}] [expr {$x + $half}]]
      }
      set min_width [expr {double([[[ord::get_db_tech] findLayer $layer] getWidth]) / $dbu}]
      set size [expr {$edge in {west east} ? [list $pin_length $min_width] : [list $min_width $pin_length]}]
      place_pin -pin_name $port -layer $layer -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -pin_size $size -force_to_die_boundary -placed_status
      lappend placed $port
      incr index
    }
    puts [format "pin plan: %-7s %-5s %4d ports, %.3f um apart" $group $edge $count [expr {double($step) / $dbu}]]
  }

  # Every port must have a place in the plan
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$bterm getName] ni $placed} {
      error "pin plan: port [$bterm getName] has no group"
    }
  }
}
