# ============================================================================
# eco_procs.tcl : routed-database ECO steps shared by both modes
# ============================================================================

# ----------------------------------------------------------------------------
# Snapshot
# ----------------------------------------------------------------------------

# Each cell's footprint and place, and each net's pins, before the edits.
# ASAP7's threshold flavours share one layout, so a cell whose flavour alone
# changed keeps its wires.
proc eco_footprint { master_name } {
  return [regsub {_ASAP7_75t_(L|R|SL)$} $master_name {}]
}

proc eco_net_pins { net } {
  set names {}
  foreach iterm [$net getITerms] {
    lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend names [$bterm getName]
  }
  return [lsort $names]
}

proc eco_snapshot { block } {
  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [eco_footprint [[$inst getMaster] getName]] [$inst getLocation] [$inst getOrient]]
  }
  set nets [dict create]
  foreach net [$block getNets] {
    if { [$net getSigType] ni {POWER GROUND} } {
      dict set nets [$net getName] [eco_net_pins $net]
    }
  }
  return [list $cells $nets]
}

proc eco_cell_changed { inst cells } {
  set name [$inst getName]
  if { ![dict exists $cells $name] } {
    return 1
  }
  set now [list [eco_footprint [[$inst getMaster] getName]] [$inst getLocation] [$inst getOrient]]
  return [expr { $now != [dict get $cells $name] }]
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The routed wires are extracted with the platform's via resistances, which
# the extractor reads from the technology, and every corner reads the one
# extraction. Nets without wires keep their placement estimate, which is
# also the source for every net that the edits change: the repair commands
# build trees from global routes when those are the source, and the routes
# restored from the guides don't reach every pin of some nets (RSZ-0074).
proc eco_parasitics { spef corners } {
  set tech [ord::get_db_tech]
  set via_ohms {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}
  set saved {}
  dict for {name ohms} $via_ohms {
    set layer [$tech findLayer $name]
    lappend saved $layer [$layer getResistance]
    $layer setResistance $ohms
  }
  if { ![info exists ::extraction_corner] } {
    define_process_corner -ext_model_index 0 X
    set ::extraction_corner X
  }
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $spef
  foreach {layer ohms} $saved {
    $layer setResistance $ohms
  }

  estimate_parasitics -placement
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
}

# ----------------------------------------------------------------------------
# Legal placement of new and changed cells
# ----------------------------------------------------------------------------

# Cells that no edit touched are locked while the legalizer runs, so that
# only new, resized and moved cells take a site, and their wires stay.
proc eco_legalize { block cells } {
  set locked {}
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] eq "PLACED" && ![eco_cell_changed $inst $cells] } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set_placement_padding -global -left 1 -right 1
  detailed_placement -max_displacement {400 80}
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  global_connect
}

# ----------------------------------------------------------------------------
# Wires to route again
# ----------------------------------------------------------------------------

# A net loses its wires when its pins changed, when one of its cells moved
# or took another footprint, or when it is named in the extra list.
proc eco_release_wires { block cells nets extra } {
  set released 0
  foreach net [$block getNets] {
    if { [$net getSigType] in {POWER GROUND} } {
      continue
    }
    set name [$net getName]
    set release [expr { $name in $extra || ![dict exists $nets $name]
                        || [dict get $nets $name] != [eco_net_pins $net] }]
    if { !$release } {
      foreach iterm [$net getITerms] {
        if { [eco_cell_changed [$iterm getInst] $cells] } {
          set release 1
          break
        }
      }
    }
    if { $release && [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
      incr released
    }
  }
  return $released
}

# Nets that the router's report names in a violation
proc eco_violation_nets { report } {
  set names {}
  if { [file exists $report] } {
    set input [open $report r]
    foreach {- name} [regexp -all -inline {net:(\S+)} [read $input]] {
      lappend names [string map {\\ {}} $name]
    }
    close $input
  }
  return [lsort -unique $names]
}

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

proc eco_hold_figures { label } {
  foreach corner $::corners {
    puts [format "%s hold WNS at %s: %.1f ps" $label $corner [worst_slack -min -corner $corner]]
  }
  puts [format "%s setup WNS at SS: %.1f ps" $label [worst_slack -max -corner SS]]
}
