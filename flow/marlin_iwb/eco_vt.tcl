# ============================================================================
# eco_vt.tcl : threshold-flavour ECO on the last routed top, without routing
# ============================================================================

# Each ECO round routes every signal wire again from the guides, and the
# nets that a round changes are judged on placement estimates until then.
# On the fifth build, the second round met setup and hold on its own view,
# and its reroute left setup at -46.2 ps and hold at -1.4 ps (record
# top_fifth): wire28844's net, 87 um of pin distance, was estimated at
# 18.8 ps of wire delay and routed at 109.6 ps, 83 um of it on M2. This
# stage judges the last routed layout on its own extraction and changes
# only threshold flavours. ASAP7's L, R and SL cells share one layout, so
# every wire stays as routed and the extraction stays valid.

source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/figures.tcl
source $::env(FLOW_DIR)/eco_procs.tcl
source $::env(FLOW_DIR)/clock.tcl
source flow/common/scan.tcl

set eco_in  [expr { [info exists ::env(ECO_IN)] ? $::env(ECO_IN) : "5_eco2" }]
set eco_out [expr { [info exists ::env(ECO_OUT)] ? $::env(ECO_OUT) : "5_eco_vt" }]
set report_dir $::env(BUILD_DIR)/reports

read_db $::env(BUILD_DIR)/$eco_in.odb
set_flow_options
set block [ord::get_db_block]

# Both modes' hold paths are timed: the functional SDC with the scan enable
# free, as in the ECO rounds, so that scan hops are judged with the data
# paths.
set ::clock_tree_built 1
set ::eco_sdc $::env(TOP_SDC)
read_sdc $::eco_sdc
free_scan_enable scan_en

# Every net is routed here, so every net is read from the extraction of
# eco_vt_extract.tcl, made in a session of its own. The first two trials of
# this stage extracted in their own session, and after their swaps read
# setup -406.2 and -334.9 ps at SS, where report_checks in the same session
# and a fresh session on the written database found no path that misses;
# read from the file, the session's figures equal a fresh session's.
foreach corner $corners {
  read_spef -corner $corner $::env(BUILD_DIR)/$eco_in.spef
}
# The SDC picks the reference register of its port budgets from the
# arrivals when it is read, so it is read again on these wires.
read_sdc $::eco_sdc
free_scan_enable scan_en
report_stage_figures "last route, before the threshold ECO" $report_dir/${eco_out}_before_figures.rpt
eco_hold_figures "routed"

# Margins
# The flow's extraction of the fifth build's final layout read setup
# -46.2 ps and hold -1.4 ps, as sign-off did to the tenth of a picosecond,
# so small margins stand: 3 ps on the slack that a swap repairs, and 5 ps
# on the slack that it must not spend.
set target_margin 3.0
set guard_margin  5.0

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
    utl::info FLW 91 [format "Threshold ECO, setup round %d: %d paths under %.1f ps, %d cells one flavour faster, setup WNS %.1f ps." \
      $round [llength $paths] $target $swaps [worst_slack -max -corner SS]]
    incr total $swaps
    if { $swaps == 0 } {
      break
    }
  }
  return $total
}

# ----------------------------------------------------------------------------
# Hold: slower flavours on failing paths
# ----------------------------------------------------------------------------

# On each path that misses the hold target at any corner, the cell with the
# most setup slack through its output pin goes one flavour slower, unless
# that setup slack would then fall below the guard. Rounds repeat while
# paths still miss and swaps are made.
proc vt_repair_hold { target guard max_rounds } {
  set total 0
  for { set round 1 } { $round <= $max_rounds } { incr round } {
    set paths {}
    foreach path_end [find_timing_paths -path_delay min -group_path_count 500 \
                        -endpoint_path_count 1 -slack_max $target] {
      lappend paths [path_cells $path_end]
    }
    if { [llength $paths] == 0 } {
      break
    }
    set swaps 0
    foreach cells $paths {
      set ranked {}
      foreach cell $cells {
        lassign $cell inst pin_name
        lappend ranked [list [pin_slack $pin_name setup] $inst $pin_name]
      }
      foreach candidate [lsort -real -decreasing -index 0 $ranked] {
        lassign $candidate slack inst pin_name
        if { $slack < $guard } {
          break
        }
        set flavour [vt_of [[$inst getMaster] getName]]
        set slower [vt_step $flavour slower]
        if { $slower eq "" || ![vt_swap $inst $slower] } {
          continue
        }
        if { [pin_slack $pin_name setup] < $guard } {
          vt_swap $inst $flavour
          continue
        }
        incr swaps
        break
      }
    }
    set worst [tcl::mathfunc::min {*}[lmap corner $::corners { worst_slack -min -corner $corner }]]
    utl::info FLW 92 [format "Threshold ECO, hold round %d: %d paths under %.1f ps, %d cells one flavour slower, hold WNS %.1f ps." \
      $round [llength $paths] $target $swaps $worst]
    incr total $swaps
    if { $swaps == 0 } {
      break
    }
  }
  return $total
}

# Flavour counts before and after, for the record
proc vt_counts { block } {
  set counts [dict create L 0 R 0 SL 0]
  foreach inst [$block getInsts] {
    set flavour [vt_of [[$inst getMaster] getName]]
    if { $flavour ne "" } {
      dict incr counts $flavour
    }
  }
  return $counts
}

# ----------------------------------------------------------------------------
# SRAM clock feeds
# ----------------------------------------------------------------------------

# The project's clock-tree script read the sixth build's clk_core skew
# through the hierarchy at 101.0 ps at SS and 102.0 ps at FF, against
# 100 ps (record top_sixth; this stage's own reading, which places the
# partitions' flops at their mean insertion, was 108.3 ps at SS). The
# earliest sinks were the SRAM clock pins of stages 4 and 2, the latest a
# partition register at SS and a top register at FF. Each stage's three
# SRAMs hang on the last buffer of its clock feed (BUFx12_L). Where this
# stage reads the skew through the hierarchy over skew_trigger at SS or FF,
# the feeds whose SRAM pins lie within feed_window of the earliest SRAM
# pin at that corner go one flavour slower, which moves no wire. On the
# sixth build this picks clock_feed_stage4_2 and clock_feed_stage2_3, and
# flat on its sign-off parasitics the skew then read 93.2 ps at SS and
# 97.9 ps at FF (record top_seventh). The setup and hold repairs below then
# judge the SRAMs' read and input paths.
set skew_trigger 95.0
set feed_window  5.0

# Arrivals of clk_core at the registers, SRAM pins and partition flops
proc hierarchy_arrivals { corner } {
  global partition_insertion
  set block [ord::get_db_block]
  set registers {}
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    if { $clock ne "clk_core" } {
      continue
    }
    dict for {pin by_corner} $pins {
      lappend registers [expr { [dict get $by_corner $corner] * 1e12 }]
    }
  }
  set srams [dict create]
  set ports {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if { [string match fakeram7_* $master] } {
      dict set srams [$inst getName] [dict get [macro_pin_arrivals [$inst getName]/clk clk_core] $corner]
    } elseif { $master eq "iwb_port" } {
      lappend ports [expr { [dict get [macro_pin_arrivals [$inst getName]/clk_core clk_core] $corner] \
                              + [dict get $partition_insertion $corner] }]
    }
  }
  return [list $registers $srams $ports]
}

set slow_feeds {}
foreach corner {SS FF} {
  lassign [hierarchy_arrivals $corner] registers srams ports
  set all [concat $registers [dict values $srams] $ports]
  set skew [expr { [tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all] }]
  set earliest [tcl::mathfunc::min {*}[dict values $srams]]
  utl::info FLW 96 [format "Threshold ECO: skew through the hierarchy %.1f ps at %s, earliest SRAM pin %.1f ps." \
    $skew $corner $earliest]
  if { $skew <= $skew_trigger } {
    continue
  }
  dict for {sram arrival} $srams {
    if { $arrival > $earliest + $feed_window } {
      continue
    }
    set net [[[$block findInst $sram] findITerm clk] getNet]
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] && [lsearch -exact $slow_feeds [[$iterm getInst] getName]] < 0 } {
        lappend slow_feeds [[$iterm getInst] getName]
      }
    }
  }
}
foreach name $slow_feeds {
  set inst [$block findInst $name]
  set before [[$inst getMaster] getName]
  set slower [vt_step [vt_of $before] slower]
  if { ![string match BUF* $before] || $slower eq "" } {
    utl::info FLW 97 "Threshold ECO: clock feed $name ($before) left as it is."
    continue
  }
  vt_swap $inst $slower
  utl::info FLW 95 "Threshold ECO: clock feed $name from $before to [[$inst getMaster] getName]."
}
# The port budgets' reference registers are taken again after the change
if { [llength $slow_feeds] } {
  read_sdc $::eco_sdc
  free_scan_enable scan_en
}

set before [vt_counts $block]
set faster [vt_repair_setup $target_margin $guard_margin 10]
set slower [vt_repair_hold $target_margin $guard_margin 10]
# Hold swaps spend setup slack only down to the guard, so setup is read
# once more for the record.
set after [vt_counts $block]
utl::info FLW 93 "Threshold ECO: $faster swaps faster, $slower slower; flavours L/R/SL before [dict values $before], after [dict values $after]."
report_stage_figures "threshold ECO" $report_dir/${eco_out}_figures.rpt
eco_hold_figures "threshold ECO"
report_checks -path_delay max -corner SS -group_path_count 5 -format full -fields {cap slew} -digits 1 \
  > $report_dir/${eco_out}_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full -fields {cap slew} -digits 1 \
  > $report_dir/${eco_out}_hold.rpt

write_db $::env(BUILD_DIR)/$eco_out.odb
