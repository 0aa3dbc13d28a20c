# ============================================================================
# eco_area.tcl : iwb_port cell area back under the planned utilization
# ============================================================================

# Why
# The partition is sized for 52% utilization (requirements, Physical
# targets). On commit b72c231 it ended at 52.07% (2,976.0 um2 of cells and
# taps on a 75.6 um core): the output buffers toward the top were raised to
# BUFx4f_R for the slew at the top's far pins, and the shift hold ECO added
# 21 buffers. Those stay. Here the cells that are larger than their paths
# need go one size down, judged in the functional mode on the routed
# partition's extraction:
# - hold buffers (HB4xp67) whose hold slack leaves room for a smaller
#   hold buffer, the smallest that keeps the hold margin;
# - data buffers that placement's repair sized up and whose setup slack
#   leaves room for a weaker one.
# Only cells whose worst setup and hold paths run from register to
# register change, so that the partition's timing view, whose arcs are the
# paths from and to its ports, keeps its figures. The swaps are written to
# a list that the ECO session (eco.tcl) applies after its shift hold
# repair, where each is judged again in shift mode. Two sessions, since a
# second SDC read into one session stopped OpenROAD here (signal 11 in
# enqueueRefPinInputDelays, with either mode read first).

source flow/iwb_port/corners.tcl
source flow/common/checks.tcl
source flow/iwb_port/settings.tcl
source flow/marlin_iwb/eco_procs.tcl

read_db $stage_dir/5_global_route.odb
set_flow_options
set block [ord::get_db_block]
estimate_parasitics -placement
foreach corner $corners {
  read_spef -corner $corner $stage_dir/5_route.spef
}
set ::clock_tree_built 1
read_constraints $sdc_file

# Margins
# Hold keeps 15 ps here: the ECO keeps 10 ps on the rerouted wires (design
# review, C10), and the full reroute after the ECO moves slack by a few ps.
# Setup keeps 30 ps through a downsized buffer, half the partition's slack
# at SS on commit b72c231 (54.2 ps).
set hold_margin   15.0
set setup_target  5.0
set setup_margin  30.0
set slew_limit    200.0
# Utilization to reach: 52% less room for the shift ECO's buffers (about
# 2.1 um2, 0.04%) and a margin. Builds that differ only in placement have
# come out up to 0.7 points apart here, so the margin is a third of a point.
set target_percent 51.6

proc area_of { block } {
  set area 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master getType] in {CORE CORE_WELLTAP} } {
      set area [expr { $area + [$master getWidth] * [$master getHeight] }]
    }
  }
  set dbu [$block getDbUnitsPerMicron]
  return [expr { double($area) / $dbu / $dbu }]
}

proc core_of { block } {
  set box [$block getCoreArea]
  set dbu [$block getDbUnitsPerMicron]
  return [expr { double([$box dx]) * [$box dy] / $dbu / $dbu }]
}

# Worst slew at the loads of an output pin, in ps
proc load_slew { inst } {
  set worst 0.0
  foreach iterm [$inst getITerms] {
    if { ![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" } {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if { [$load isInputSignal] } {
        set slew [get_property [get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"] slew_max]
        if { $slew ne "" && $slew > $worst } {
          set worst $slew
        }
      }
    }
  }
  return $worst
}

# Register to register only: a cell in the fan-in of an output port or the
# fan-out of an input port shapes the partition's timing view
proc internal { pin_name } {
  foreach point [concat [get_fanin -to [get_pins $pin_name] -startpoints_only -flat] \
                        [get_fanout -from [get_pins $pin_name] -endpoints_only -flat]] {
    if { [$point is_top_level_port] } {
      return 0
    }
  }
  return 1
}

set core [core_of $block]
set start [area_of $block]
set target [expr { $target_percent / 100.0 * $core }]
set area $start
set swaps {}
utl::info FLW 101 [format "Area ECO: %.2f um2 on %.2f um2 of core, %.3f%%; target %.2f%%." \
  $start $core [expr { 100.0 * $start / $core }] $target_percent]
utl::info FLW 102 [format "Area ECO, before: setup WNS %.1f ps at SS, hold WNS %s ps." [worst_slack -max -corner SS] \
  [join [lmap corner $corners { format "%.1f at %s" [worst_slack -min -corner $corner] $corner }] ", "]]

# Setup on the routed wires
# No stage after repair mends setup, and detailed routing took 26 ps from
# the FIFO's read multiplexer on commit eb5e28d (+19.7 ps at global route,
# -6.5 ps at the final stage). Cells on the paths that miss go one flavour
# faster, which keeps every footprint and wire, and each swap is listed for
# the ECO session like the area swaps below.
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
vt_repair_setup $setup_target $hold_margin 6
foreach inst [$block getInsts] {
  set before [dict get $masters [$inst getName]]
  if { [[$inst getMaster] getName] ne $before } {
    lappend swaps [list [$inst getName] $before [[$inst getMaster] getName]]
  }
}
settled_arrivals
utl::info FLW 107 [format "Area ECO, setup: %d cells one flavour faster, setup WNS %.1f ps at SS." \
  [llength $swaps] [worst_slack -max -corner SS]]

# Tries smaller masters in order, keeps the first that holds every guard
proc try_smaller { inst sizes flavour pin_name guards } {
  global area
  set old [$inst getMaster]
  foreach size $sizes {
    set new [[ord::get_db] findMaster ${size}_ASAP7_75t_$flavour]
    if { $new eq "NULL" || [$new getWidth] >= [$old getWidth] } {
      continue
    }
    $inst swapMaster $new
    set ok 1
    dict for {kind limit} $guards {
      if { $kind eq "slew" } {
        set ok [expr { $ok && [load_slew $inst] <= $limit }]
      } else {
        set ok [expr { $ok && [pin_slack $pin_name $kind] >= $limit }]
      }
    }
    if { $ok } {
      set area [expr { $area - double([$old getWidth] - [$new getWidth]) * [$old getHeight] / 1e6 }]
      return [list [$inst getName] [$old getName] [$new getName]]
    }
    $inst swapMaster $old
  }
  return {}
}

# Hold buffers, the most hold slack first
set ranked {}
foreach inst [$block getInsts] {
  if { [regexp {^HB4xp67_ASAP7_75t_(SL|R|L)$} [[$inst getMaster] getName] - flavour] } {
    set pin_name "[$inst getName]/Y"
    lappend ranked [list [pin_slack $pin_name hold] $inst $flavour $pin_name]
  }
}
set kept_port 0
foreach entry [lsort -real -decreasing -index 0 $ranked] {
  lassign $entry slack inst flavour pin_name
  if { $area <= $target || $slack < $hold_margin } {
    break
  }
  if { ![internal $pin_name] } {
    incr kept_port
    continue
  }
  set swap [try_smaller $inst {HB1xp67 HB2xp67 HB3xp67} $flavour $pin_name [dict create hold $hold_margin]]
  if { [llength $swap] } {
    lappend swaps $swap
  }
}
utl::info FLW 103 [format "Area ECO, hold buffers: %d of %d smaller, %d left on port paths; %.3f%%." \
  [llength $swaps] [llength $ranked] $kept_port [expr { 100.0 * $area / $core }]]

# Data buffers, the most setup slack first
set ranked {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { ![regexp {^BUFx(3|4|4f|5|6f|10)_ASAP7_75t_(SL|R|L)$} $master - size flavour] } {
    continue
  }
  set out [$inst findITerm Y]
  if { [$out getNet] eq "NULL" || [[$out getNet] getSigType] eq "CLOCK" } {
    continue
  }
  set pin_name "[$inst getName]/Y"
  lappend ranked [list [pin_slack $pin_name setup] $inst $flavour $pin_name]
}
set buffers 0
foreach entry [lsort -real -decreasing -index 0 $ranked] {
  lassign $entry slack inst flavour pin_name
  if { $area <= $target || $slack < $setup_margin } {
    break
  }
  if { ![internal $pin_name] } {
    continue
  }
  set swap [try_smaller $inst {BUFx2 BUFx3 BUFx4 BUFx5} $flavour $pin_name \
              [dict create setup $setup_margin hold $hold_margin slew $slew_limit]]
  if { [llength $swap] } {
    lappend swaps $swap
    incr buffers
  }
}
utl::info FLW 104 [format "Area ECO, data buffers: %d of %d smaller; %.3f%%." \
  $buffers [llength $ranked] [expr { 100.0 * $area / $core }]]
# Setup is not read here after the swaps: OpenROAD's worst slack reads
# hundreds of ps short after swapMaster in one session, where a fresh
# session on the same swaps finds the paths met (36.7 ps on commit b72c231's
# partition). The ECO session reads both modes again.
utl::info FLW 105 [format "Area ECO: %d swaps, %.2f um2 less, %.3f%%." \
  [llength $swaps] [expr { $start - $area }] [expr { 100.0 * $area / $core }]]

# The list for the ECO session: instance, master before, master after
set out [open $stage_dir/5_area_swaps.txt w]
foreach swap $swaps {
  puts $out [list {*}$swap]
}
close $out
