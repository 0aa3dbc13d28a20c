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

  # The SDC picks the reference register of its port budgets from the
  # arrivals at the time it is read. Read before the extraction, it put the
  # write-bus outputs' budget 38.8 ps later than sign-off's reading on the
  # third build (record top_fourth), so it is read again on these wires.
  if { [info exists ::eco_sdc] } {
    read_sdc $::eco_sdc
    if { $::eco_sdc eq $::env(TOP_SDC) } {
      free_scan_enable scan_en
    }
  }
}

# ----------------------------------------------------------------------------
# Hold buffers that setup paths no longer afford
# ----------------------------------------------------------------------------

# On each failing setup path at SS, the slowest HB cell goes when the hold
# slack at its output, the worst of every corner, exceeds its delay at SS
# by the margin. No corner is slower than SS, so hold keeps the margin
# without it. Its loads move to its input net.
proc eco_remove_hold_buffers { block margin } {
  # Path points first: a slack query renews the search and frees the paths
  set paths {}
  foreach path_end [find_timing_paths -path_delay max -corner SS -group_path_count 1000 \
                      -endpoint_path_count 1 -slack_max 0] {
    set points {}
    foreach point [get_property $path_end points] {
      lappend points [list [get_full_name [get_property $point pin]] [get_property $point arrival]]
    }
    lappend paths $points
  }

  set chosen [dict create]
  foreach points $paths {
    set best ""
    set best_delay 0.0
    set previous_arrival ""
    foreach point $points {
      lassign $point name arrival
      set pin [get_pins -quiet $name]
      set inst NULL
      if { $pin ne "" && [get_property $pin direction] eq "output" } {
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      }
      if { $inst ne "NULL" && [string match HB* [[$inst getMaster] getName]] && $previous_arrival ne "" } {
        set delay [expr { $arrival - $previous_arrival }]
        set hold [get_property $pin slack_min]
        if { $hold - $delay >= $margin && $delay > $best_delay } {
          set best $inst
          set best_delay $delay
        }
      }
      set previous_arrival $arrival
    }
    if { $best ne "" } {
      dict set chosen [$best getName] $best
    }
  }
  dict for {name inst} $chosen {
    set output_net [[$inst findITerm Y] getNet]
    if { [llength [$output_net getBTerms]] > 0 } {
      dict unset chosen $name
      continue
    }
    set input_net [[$inst findITerm A] getNet]
    set loads {}
    foreach iterm [$output_net getITerms] {
      if { [$iterm getIoType] eq "INPUT" } {
        lappend loads $iterm
      }
    }
    foreach load $loads {
      $load disconnect
      $load connect $input_net
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output_net
  }
  return [dict keys $chosen]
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

# ----------------------------------------------------------------------------
# Early leaves and lockup latches on the routed tree
# ----------------------------------------------------------------------------

# Up to the third build, the tree stage lifted each lockup latch that its
# estimate put late one level up the tree, to the input of its leaf; it now
# gives each a tap of its own. On the routed wires of the closing build of
# the second ECO round the lifting left 44 latches 80 to 140 ps
# before the register mean at SS, the earliest of them behind a wire buffer
# that the global-route repair had put on a clk_core leaf net (249 ps of
# clock-pin slew at SS), and three leaves of registers 56 to 62 ps early.
# Each latch more than half a delay stage before the register mean gets
# stages beside its clock pin, rounded to the nearest whole one, and at
# least one where its clock pin sees more than the slew limit, so that the
# long wire is driven by the tree and the latch by a short one. Each leaf
# whose registers arrive, on their mean, more than leaf_steps stages
# before the register mean gets stages ahead of it. Returns the number of
# stages added.
proc eco_raise_early_sinks { block clock slew_limit { leaf_steps 1.5 } } {
  lassign [::clock_arrival::measure $clock] - pins -
  set registers {}
  set latches [dict create]
  set leaves [dict create]
  dict for {pin by_corner} $pins {
    set inst [sta::sta_to_db_inst [$pin instance]]
    set arrival [expr { [lindex [dict values $by_corner] 0] * 1e12 }]
    if { [is_latch $inst] } {
      dict set latches $inst $arrival
      continue
    }
    lappend registers $arrival
    set driver [pin_driver [$inst findITerm CLK]]
    if { $driver ne "" && [[$driver getMaster] getName] in $::tree_buffers && [drives_only_registers $driver] } {
      dict lappend leaves $driver $arrival
    }
  }
  set reference [expr { [tcl::mathop::+ {*}$registers] / [llength $registers] }]
  utl::info FLW 80 [format "ECO: %s register mean %.1f ps at SS over %d registers." $clock $reference [llength $registers]]

  set stages 0
  dict for {latch arrival} $latches {
    set slew [get_property [get_pins "[$latch getName]/CLK"] slew_max]
    set count [expr { max(0, int(round(($reference - $arrival) / $::delay_step))) }]
    if { $slew > $slew_limit } {
      set count [expr { max(1, $count) }]
    }
    if { $count == 0 } {
      continue
    }
    for { set i 0 } { $i < $count } { incr i } {
      delay_input $block [$latch findITerm CLK] "[$latch getName]_eco_delay$i"
    }
    incr stages $count
    utl::info FLW 81 [format "%s: %.1f ps before the mean, %.1f ps of clock-pin slew, %d stages." \
                        [$latch getName] [expr { $reference - $arrival }] $slew $count]
  }
  dict for {driver values} $leaves {
    set mean [expr { [tcl::mathop::+ {*}$values] / [llength $values] }]
    if { $reference - $mean <= $leaf_steps * $::delay_step } {
      continue
    }
    set count [expr { int(round(($reference - $mean) / $::delay_step)) }]
    for { set i 0 } { $i < $count } { incr i } {
      delay_input $block [$driver findITerm A] "[$driver getName]_eco_delay$i"
    }
    incr stages $count
    utl::info FLW 82 [format "%s: %d registers %.1f ps before the mean, %d stages." \
                        [$driver getName] [llength $values] [expr { $reference - $mean }] $count]
  }
  return $stages
}

# ----------------------------------------------------------------------------
# Flavours
# ----------------------------------------------------------------------------

proc vt_of { master_name } {
  if { [regexp {_ASAP7_75t_(L|R|SL)$} $master_name - flavour] } {
    return $flavour
  }
  return ""
}

# One step: R to L to SL is faster, SL to L to R slower
proc vt_step { flavour direction } {
  if { $direction eq "faster" } {
    return [dict get {R L L SL SL ""} $flavour]
  }
  return [dict get {SL L L R R ""} $flavour]
}

proc vt_swap { inst flavour } {
  set name [[$inst getMaster] getName]
  set target [regsub {_ASAP7_75t_(L|R|SL)$} $name "_ASAP7_75t_$flavour"]
  set master [[ord::get_db] findMaster $target]
  if { $master eq "NULL" } {
    return 0
  }
  $inst swapMaster $master
  return 1
}

# Cells of a path's data part, each once, with their output pin. Clock
# buffers, clock gates and macros are left as they are.
proc path_cells { path_end } {
  set cells {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if { [get_property $pin direction] ne "output" || [get_property $pin is_hierarchical] } {
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if { $inst eq "NULL" || [[$inst getMaster] isBlock] || [vt_of [[$inst getMaster] getName]] eq "" } {
      continue
    }
    if { [string match ICG* [[$inst getMaster] getName]] } {
      continue
    }
    set net [[$inst findITerm [get_property $pin lib_pin_name]] getNet]
    if { $net eq "NULL" || [$net getSigType] eq "CLOCK" } {
      continue
    }
    lappend cells [list $inst [get_full_name $pin]]
  }
  return $cells
}

# Worst slack through a pin, of one kind, over the loaded corners
proc pin_slack { pin_name kind } {
  set slack [get_property [get_pins $pin_name] [expr { $kind eq "setup" ? "slack_max" : "slack_min" }]]
  if { $slack eq "" || $slack eq "INF" } {
    return 1e6
  }
  return $slack
}

# ----------------------------------------------------------------------------
# Setup: faster flavours on failing paths
# ----------------------------------------------------------------------------

# Each cell on a path that misses the target at SS goes one flavour faster,
# unless hold through its output pin, the worst of every corner, would then
# fall below the guard; the swap is then taken back. Rounds repeat while
# paths still miss and swaps are made.
proc vt_repair_setup { target guard max_rounds } {
  set total 0
  for { set round 1 } { $round <= $max_rounds } { incr round } {
    set paths {}
    foreach path_end [find_timing_paths -path_delay max -corner SS -group_path_count 500 \
                        -endpoint_path_count 1 -slack_max $target] {
      # A lockup latch that borrows time reads exactly zero slack
      set endpoint [get_property $path_end endpoint]
      if { ![catch { get_cells -of_objects $endpoint } cell] && [llength $cell] == 1
           && [string match DLL* [get_property $cell ref_name]] } {
        continue
      }
      lappend paths [path_cells $path_end]
    }
    if { [llength $paths] == 0 } {
      break
    }
    set swaps 0
    set tried [dict create]
    foreach cells $paths {
      foreach cell $cells {
        lassign $cell inst pin_name
        set name [$inst getName]
        if { [dict exists $tried $name] } {
          continue
        }
        dict set tried $name 1
        set flavour [vt_of [[$inst getMaster] getName]]
        set faster [vt_step $flavour faster]
        set before [pin_slack $pin_name hold]
        if { $faster eq "" || ![vt_swap $inst $faster] } {
          continue
        }
        set after [pin_slack $pin_name hold]
        if { $after < $guard && $after < $before } {
          vt_swap $inst $flavour
          continue
        }
        incr swaps
      }
    }
    settled_arrivals
    utl::info FLW 91 [format "Threshold ECO, setup round %d: %d paths under %.1f ps, %d cells one flavour faster, setup WNS %.1f ps." \
      $round [llength $paths] $target $swaps [worst_slack -max -corner SS]]
    incr total $swaps
    if { $swaps == 0 } {
      break
    }
  }
  return $total
}

# Worst slack after swaps
# The timer keeps its worst slack incrementally, and after this stage's
# swaps that figure can hold a stale entry. On the closing run's fourth top,
# after the setup swaps, it read -507.7 ps at u_stage0/cfg_xon[5]$_DFF_P_/SE,
# a scan-enable pin whose own setup slack read INF; with the arrivals
# invalidated (sta::arrivals_invalid) the same session read 0.0 ps at the
# borrowing lockup latch scan_lockup_75/D, as the final stage and sign-off
# do (record closing_run, section 10). Every worst-slack figure after swaps
# is therefore read on arrivals computed afresh.
proc settled_arrivals { } {
  sta::arrivals_invalid
}
