# ============================================================================
# checks.tcl : constraint, supply and macro checks for the flow
# ============================================================================

# Reads an SDC and fails on any object that it names but can't find
proc read_constraints {sdc} {
  utl::teeStringBegin
  read_sdc $sdc
  set log [utl::teeStringEnd]
  set misses [regexp -all -line -inline {^.*not found.*$} $log]
  if {[llength $misses]} {
    error "constraints: [llength $misses] objects in $sdc match nothing"
  }
}

# Fails on an endpoint that no constraint reaches, or an unclocked register
# A scan input whose flop has its enable held at 0 takes no data in this
# mode, so it is no endpoint here, as sign-off judges it.
proc check_endpoints {} {
  set open 0
  foreach finding [sta::check_timing_cmd 0 0 0 1 1 0 0] {
    set names {}
    foreach name [lrange $finding 1 end] {
      if {[regexp {^(.*)/SI$} $name -> inst] && [sta::pin_sim_logic_value [sta::find_pin $inst/SE]] eq "0"} {
        continue
      }
      lappend names $name
    }
    if {[llength $names]} {
      puts [lindex $finding 0]
      foreach name $names {
        puts "  $name"
      }
      incr open [llength $names]
    }
  }
  if {$open} {
    error "constraints: $open unconstrained endpoints or unclocked registers"
  }
  puts "constraints: every endpoint constrained"
}

# Fails on a supply pin without a net, or a cell that the grid doesn't reach
proc check_supplies {block} {
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr open
        if {$open <= 10} {
          puts "supply: [$inst getName]/[[$iterm getMTerm] getName] is not connected"
        }
      }
    }
  }
  if {$open} {
    error "supply: $open supply pins are not connected"
  }
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      check_power_grid -net [$net getName]
    }
  }
}

# Fails on a macro outside the core, off R0 or MX, or overlapping another
proc check_macros {block} {
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
      error "macro: [$inst getName] is not placed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "macro: [$inst getName] lies outside the core"
    }
    if {[$inst getOrient] ni {R0 MX}} {
      error "macro: [$inst getName] is turned to [$inst getOrient]"
    }
    foreach other $macros {
      set obox [$other getBBox]
      if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
        error "macro: [$inst getName] overlaps [$other getName]"
      }
    }
    lappend macros $inst
  }
  puts "macro: [llength $macros] macros checked"
}
