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
    settled_arrivals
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

# ----------------------------------------------------------------------------
# Clock trim at both ends of the spread
# ----------------------------------------------------------------------------

# The closing run's third top read 110.4 ps of clk_core skew through the
# hierarchy at SS and 115.0 ps at FF in the project's clock-tree script,
# from the SRAM pins of stages 5 and 1 to u_bus0's valid copies and
# u_stage2/credit_ret (record closing_run). On its final database, read
# with the flow's extraction, the latest top sinks were leaves and lockup
# latches behind two or three BUFx4_L delay stages of the tree stage under
# one slow routed branch: scan_lockup_75 573.9 ps, leaf 138 566.7 ps, leaf
# 156 565.9 ps and credit_ret 565.0 ps, against SRAM pins from 458.1 ps
# (record top_tree4, section 8). Taking those stages out in an ECO round
# was undone by the round's estimates (section 7). Here every wire stays:
# at each end of the spread, the buffers on the path of the latest sink go
# one flavour faster and those on the path of the earliest one flavour
# slower, nearest the sink first, each kept only where it lowers the skew
# through the hierarchy and the timing guards of trim_clock_tree hold. A
# buffer above more than trim_fanout sinks is left alone, so that the
# trunk (clkbuf_0_clk_core_regs, 2,423 sinks) keeps its flavour. The
# partitions' flops count from their clk_core pin with the spread of the
# partition's own tree (iwb_port clk_core 150.4 to 167.8 ps at SS and 85.9
# to 98.4 ps at FF in the project's clock-tree script on the closing run).
# The target is the stage's own reading; on the third top, before any
# trim, it read 108.6 ps at SS and 113.7 ps at FF where the project's
# script later read 110.4 and 115.0 ps.
set trim_target       90.0
set trim_fanout       512
set trim_rounds       60
set trim_band         8.0
set trim_allowance    10.0
set partition_spread  {SS {150.4 167.8} FF {85.9 98.4}}

# Clock sinks below a buffer, up to a limit
proc sinks_below { inst limit } {
  set count 0
  set queue [list $inst]
  while { [llength $queue] && $count <= $limit } {
    set cell [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach output [$cell getITerms] {
      if { ![$output isOutputSignal] || [$output getNet] eq "NULL" } {
        continue
      }
      foreach iterm [[$output getNet] getITerms] {
        if { [$iterm getIoType] ne "INPUT" } {
          continue
        }
        set load [$iterm getInst]
        set name [[$load getMaster] getName]
        if { [string match BUF* $name] || [string match ICG* $name] } {
          lappend queue $load
        } elseif { [[$load getMaster] isBlock] && [string match iwb_port* $name] } {
          incr count 2050
        } else {
          incr count
        }
      }
    }
  }
  return $count
}

# Buffers on a sink's clock path that may change flavour, nearest first
proc trim_path { iterm limit } {
  set path {}
  set driver [pin_driver $iterm]
  for { set depth 0 } { $depth < 16 && $driver ne "" } { incr depth } {
    set name [[$driver getMaster] getName]
    if { ![string match BUF* $name] || [vt_of $name] eq "" } {
      break
    }
    if { [sinks_below $driver $limit] > $limit } {
      break
    }
    lappend path $driver
    set driver [pin_driver [$driver findITerm A]]
  }
  return $path
}

# The clk_core sinks, read once: each register's and latch's clock pin,
# each SRAM's clock pin and each partition's clk_core pin, as
# {iterm sta_pin early late}, where a partition's flops lie between its
# pin's arrival plus early and plus late.
proc trim_sinks { } {
  set block [ord::get_db_block]
  set sinks {}
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    if { $clock ne "clk_core" } {
      continue
    }
    foreach pin [dict keys $pins] {
      set inst [sta::sta_to_db_inst [$pin instance]]
      set iterm [$inst findITerm [get_property $pin lib_pin_name]]
      lappend sinks [list $iterm $pin {SS {0 0} FF {0 0}}]
    }
  }
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if { [string match fakeram7_* $master] } {
      lappend sinks [list [$inst findITerm clk] [sta::find_pin [$inst getName]/clk] {SS {0 0} FF {0 0}}]
    } elseif { $master eq "iwb_port" } {
      lappend sinks [list [$inst findITerm clk_core] [sta::find_pin [$inst getName]/clk_core] $::partition_spread]
    }
  }
  return $sinks
}

# Rising clk_core arrival at each sink, the mean of early and late, as the
# project's clock-tree script reads every sink on its rising edge:
# {corner {skew latest_iterm earliest_iterm excess}}. The excess sums how
# far sinks stand inside trim_band of either extreme, so that a swap that
# moves one of several sinks tied at an end counts.
proc trim_spread { sinks } {
  sta::worst_slack_cmd max
  set result {}
  foreach corner {SS FF} {
    set values {}
    set high -1e9
    set low 1e9
    foreach sink $sinks {
      lassign $sink iterm pin offsets
      set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
      set at [expr { [dict get $found clk_core $corner] * 1e12 }]
      lassign [dict get $offsets $corner] early late
      lappend values [expr { $at + $early }] [expr { $at + $late }]
      if { $at + $late > $high } {
        set high [expr { $at + $late }]
        set latest $iterm
      }
      if { $at + $early < $low } {
        set low [expr { $at + $early }]
        set earliest $iterm
      }
    }
    set excess 0.0
    foreach value $values {
      set excess [expr { $excess + max(0.0, $value - ($high - $::trim_band)) + max(0.0, ($low + $::trim_band) - $value) }]
    }
    dict set result $corner [list [expr { $high - $low }] $latest $earliest $excess]
  }
  return $result
}

# {worst skew, SS skew, FF skew, excess at both corners}
proc trim_score { sinks } {
  set spread [trim_spread $sinks]
  set skews [lmap corner {SS FF} { lindex [dict get $spread $corner] 0 }]
  set excess [expr { [lindex [dict get $spread SS] 3] + [lindex [dict get $spread FF] 3] }]
  return [list [tcl::mathfunc::max {*}$skews] {*}$skews $excess $spread]
}

proc trim_timing { } {
  settled_arrivals
  set hold [tcl::mathfunc::min {*}[lmap corner $::corners { worst_slack -min -corner $corner }]]
  return [list $hold [worst_slack -max -corner SS]]
}

# A swap is kept when it lowers the worse corner's skew by 0.2 ps, or
# leaves it and lowers the excess by 1 ps, while hold stays at or above the
# lower of its figure at the start and the guard, and setup at SS at or
# above the lower of its figure at the start and zero, less the allowance.
# The threshold stage's setup and hold swaps below then repair the paths
# that the trim moved.
proc trim_clock_tree { target limit rounds guard allowance } {
  set sinks [trim_sinks]
  lassign [trim_score $sinks] worst skew_ss skew_ff excess spread
  utl::info FLW 120 [format "Clock trim: %d sinks, skew through the hierarchy %.1f ps at SS, %.1f ps at FF." \
                       [llength $sinks] $skew_ss $skew_ff]
  lassign [trim_timing] hold_start setup_start
  set hold_floor [expr { min($hold_start, $guard) }]
  set setup_floor [expr { min($setup_start, 0.0) - $allowance }]
  set swaps 0
  for { set round 1 } { $round <= $rounds && $worst > $target } { incr round } {
    set corner [expr { $skew_ss >= $skew_ff ? "SS" : "FF" }]
    lassign [dict get $spread $corner] - latest earliest
    set taken ""
    foreach {end direction} [list $latest faster $earliest slower] {
      foreach inst [trim_path $end $limit] {
        set flavour [vt_of [[$inst getMaster] getName]]
        set next [vt_step $flavour $direction]
        if { $next eq "" || ![vt_swap $inst $next] } {
          continue
        }
        lassign [trim_score $sinks] new_worst new_ss new_ff new_excess new_spread
        if { $new_worst < $worst - 0.2 || ($new_worst <= $worst + 0.05 && $new_excess < $excess - 1.0) } {
          lassign [trim_timing] hold setup
          if { $hold >= $hold_floor && $setup >= $setup_floor } {
            set taken [format "%s %s to %s (%s end at %s)" [$inst getName] $flavour $next \
                         [expr { $direction eq "faster" ? "late" : "early" }] $corner]
            lassign [list $new_worst $new_ss $new_ff $new_excess $new_spread] worst skew_ss skew_ff excess spread
            break
          }
        }
        vt_swap $inst $flavour
      }
      if { $taken ne "" } {
        break
      }
    }
    if { $taken eq "" } {
      utl::info FLW 121 [format "Clock trim: no buffer on the paths of %s and %s lowers the skew." \
                          [iterm_name $latest] [iterm_name $earliest]]
      break
    }
    incr swaps
    utl::info FLW 122 [format "Clock trim %d: %s; skew %.1f ps at SS, %.1f ps at FF." $round $taken $skew_ss $skew_ff]
  }
  return $swaps
}

set trimmed [trim_clock_tree $trim_target $trim_fanout $trim_rounds $guard_margin $trim_allowance]
utl::info FLW 123 "Clock trim: $trimmed buffers changed flavour."
if { $trimmed } {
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
settled_arrivals
report_stage_figures "threshold ECO" $report_dir/${eco_out}_figures.rpt
eco_hold_figures "threshold ECO"
report_checks -path_delay max -corner SS -group_path_count 5 -format full -fields {cap slew} -digits 1 \
  > $report_dir/${eco_out}_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full -fields {cap slew} -digits 1 \
  > $report_dir/${eco_out}_hold.rpt

write_db $::env(BUILD_DIR)/$eco_out.odb
