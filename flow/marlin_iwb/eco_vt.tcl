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

# ----------------------------------------------------------------------------
# SRAM clock feeds
# ----------------------------------------------------------------------------

# The project's clock-tree script read the sixth build's clk_core skew
# through the hierarchy at 101.0 ps at SS and 102.0 ps at FF, against
# 100 ps (record top_sixth). The earliest sinks were the SRAM clock pins
# of stages 4 and 2 (u_stage4/u_ram.beat0 at 468.2 ps and u_stage2/
# u_ram.beat0 at 468.9 ps at SS, u_stage4/u_ram.beat0 at 269.0 ps at FF),
# the latest a partition register at 569.2 ps at SS and a top register at
# 371.0 ps at FF. Each stage's three SRAMs hang on the last BUFx12_L of
# its clock feed. Those two feed buffers go one flavour slower, which moves
# no wire. Read flat on the sixth build's sign-off parasitics with this
# change, the skew was 93.2 ps at SS and 97.9 ps at FF; the earliest sinks
# then were u_stage0's SRAM at SS and u_stage4's at FF (273.2 ps). In this
# stage's view the SRAMs' hold and read paths in those stages kept at least
# 16.3 ps of hold and 15.5 ps of setup, and the block's worst setup and
# hold slack did not change. The swaps come before any timing here, so
# the setup and hold repairs below see them.
set slow_feeds {clock_feed_stage4_2 clock_feed_stage2_3}
foreach name $slow_feeds {
  set inst [$block findInst $name]
  if { $inst eq "NULL" } {
    error "threshold ECO: clock feed $name not found"
  }
  set before [[$inst getMaster] getName]
  set after [regsub {_ASAP7_75t_L$} $before {_ASAP7_75t_R}]
  if { $after eq $before } {
    error "threshold ECO: clock feed $name is $before, not an L flavour"
  }
  $inst swapMaster [[ord::get_db] findMaster $after]
  utl::info FLW 95 "Threshold ECO: clock feed $name from $before to $after."
}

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
