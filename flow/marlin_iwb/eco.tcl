# ============================================================================
# eco.tcl : functional-mode ECO on the routed top
# ============================================================================

source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/figures.tcl
source $::env(FLOW_DIR)/eco_procs.tcl
source $::env(FLOW_DIR)/clock.tcl
source flow/common/scan.tcl
# Rounds
# The first round starts from the detailed route and edits the clock trees.
# A second round starts from the first one's routed result, where every
# clock net carries its real wires, and repairs timing alone.
set eco_in     [expr { [info exists ::env(ECO_IN)] ? $::env(ECO_IN) : "5_route" }]
set eco_out    [expr { [info exists ::env(ECO_OUT)] ? $::env(ECO_OUT) : "5_eco" }]
set eco_drc    [expr { [info exists ::env(ECO_DRC)] ? $::env(ECO_DRC) : "detail_route_drc.rpt" }]
set eco_clocks [expr { [info exists ::env(ECO_CLOCKS)] ? $::env(ECO_CLOCKS) : 1 }]

read_db $::env(BUILD_DIR)/$eco_in.odb
set_flow_options
set block [ord::get_db_block]
set report_dir $::env(BUILD_DIR)/reports

# Global routes from the saved guides
# The router keeps each net's guides in the database. The incremental
# global route starts from them, tracks every net that the edits touch and
# gives those nets new guides at the end, while all other wires stay.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M4 0.25
set_global_routing_layer_adjustment M5-M7 0.10
global_route -start_incremental

# Constraints and extracted wires
set ::clock_tree_built 1
set ::eco_sdc $::env(TOP_SDC)
read_sdc $::eco_sdc
free_scan_enable scan_en
eco_parasitics $::env(BUILD_DIR)/$eco_in.spef $corners
report_stage_figures "routed, before the ECO" $report_dir/${eco_out}_before_figures.rpt
report_clock_slew "routed, before the ECO"
eco_hold_figures "routed"
lassign [eco_snapshot $block] cells_before nets_before

# ----------------------------------------------------------------------------
# Clock leaves beside their registers
# ----------------------------------------------------------------------------

if { $eco_clocks } {

  # The fabric tree's leaf buffers stood where the tree builder put them for
  # the placed registers, up to 100 um from the register file and the AHB
  # slave, and routed clock pins there saw up to 230 ps of slew at TT against
  # 60 ps. Each buffer that drives only registers and clock gates, and sees
  # more than 60 ps at SS on one of them, moves to the middle of its loads.
  # The net into it gets longer, and it drives only buffer inputs. From 70
  # ps at SS, the closing run's third top kept wire25228 (64.4 ps at SS on
  # the routed extraction) 93 um from u_reset_fab's two flops, which read
  # 64.8 ps at SS and 62.0 ps at TT at sign-off: on a long wire the
  # resistance, not the cell, sets the slew, and SS reads little over TT.
  # On that layout the lower figure moves this one buffer more; the next,
  # a latch's tap, read 58.0 ps at SS.
  set moved 0
  foreach net [$block getNets] {
    if { [$net getSigType] ne "CLOCK" } {
      continue
    }
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if { [$iterm getIoType] eq "OUTPUT" } {
        set driver [$iterm getInst]
      } elseif { [$iterm getIoType] eq "INPUT" } {
        lappend loads $iterm
      }
    }
    if { $driver eq "" || ![is_buffer [[$driver getMaster] getName]] } {
      continue
    }
    set worst 0.0
    set sinks 0
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $loads {
      set inst [$iterm getInst]
      if { [is_buffer [[$inst getMaster] getName]] || [[$inst getMaster] isBlock] } {
        set sinks -1
        break
      }
      incr sinks
      lassign [$iterm getAvgXY] - x y
      set sum_x [expr { $sum_x + $x }]
      set sum_y [expr { $sum_y + $y }]
      set slew [get_property [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] slew_max]
      set worst [expr { max($worst, $slew) }]
    }
    if { $sinks <= 0 || $worst <= 60.0 } {
      continue
    }
    set x [expr { int($sum_x / $sinks) }]
    set y [expr { int($sum_y / $sinks) }]
    lassign [$driver getLocation] old_x old_y
    $driver setLocation $x $y
    incr moved
    puts [format "clock leaf %s (%s, %d sinks, %.1f ps at SS) moved %.1f um" [$driver getName] [$net getName] \
      $sinks $worst [expr { (abs($x - $old_x) + abs($y - $old_y)) / 1000.0 }]]
  }
  utl::info FLW 71 "ECO: $moved clock leaves moved beside their registers."

  # ----------------------------------------------------------------------------
  # Gated trees and SRAM feeds centred on the register tree
  # ----------------------------------------------------------------------------

  # On the routed wires of the second pass, at SS, bus 1's gated trees arrived
  # 21 to 30 ps before the ungated registers (mean 546 ps), bus 0's 14 to 24
  # ps after them, and port 4's SRAMs 23 ps before the other SRAMs. That made
  # 111 ps of skew through the hierarchy and 596 ps of insertion. A gated
  # tree more than half a delay stage early gets whole stages ahead of its
  # gate. Where every gate below a single-load buffer of the gate branch is
  # more than half a stage late, that buffer is taken out. A port's SRAM feed
  # that is early against the SRAMs' mean gets stages ahead of its last
  # buffer, like the tree stage's feeds.
  set half_step [expr { $::delay_step / 2.0 }]
  set by_top [dict create]
  lassign [::clock_arrival::measure clk_core] - register_pins -
  dict for {pin by_corner} $register_pins {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if { [is_latch $inst] } {
      continue
    }
    set driver [pin_driver [$inst findITerm CLK]]
    if { $driver ne "" } {
      dict lappend by_top [tree_top $driver] [expr { [lindex [dict values $by_corner] 0] * 1e12 }]
    }
  }
  proc mean_of { values } {
    return [expr { [tcl::mathop::+ {*}$values] / [llength $values] }]
  }
  set reference [mean_of [dict get $by_top clk_core]]
  set gate_offsets [dict create]
  dict for {top values} $by_top {
    set gate [$block findInst $top]
    if { $gate ne "NULL" && [string match ICG* [[$gate getMaster] getName]] } {
      dict set gate_offsets $gate [expr { [mean_of $values] - $reference }]
    }
  }

  # Gates and sinks below a buffer, down to the gates
  proc gates_below { inst } {
    set gates {}
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if { [$iterm getIoType] ne "INPUT" } {
        continue
      }
      set load [$iterm getInst]
      if { [string match ICG* [[$load getMaster] getName]] } {
        lappend gates $load
      } elseif { [is_buffer [[$load getMaster] getName]] } {
        set below [gates_below $load]
        if { $below eq "sink" } {
          return sink
        }
        lappend gates {*}$below
      } else {
        return sink
      }
    }
    return $gates
  }

  set removed {}
  set shifted {}
  dict for {gate offset} $gate_offsets {
    utl::info FLW 75 [format "%s: registers %+.1f ps against the ungated mean %.1f ps." [$gate getName] $offset $reference]
    if { $offset < -$half_step } {
      set count [expr { int(round(-$offset / $::delay_step)) }]
      for { set i 0 } { $i < $count } { incr i } {
        delay_input $block [$gate findITerm CLK] "[$gate getName]_eco_delay$i"
      }
      continue
    }
    if { $offset <= $half_step || $gate in $shifted } {
      continue
    }

    # The highest single-load buffer above the gate whose gates are all late
    set candidate ""
    set buffer [pin_driver [$gate findITerm CLK]]
    while { $buffer ne "" && [is_buffer [[$buffer getMaster] getName]] } {
      set gates [gates_below $buffer]
      if { $gates eq "sink" || [llength $gates] == 0 } {
        break
      }
      set late 1
      foreach other $gates {
        if { ![dict exists $gate_offsets $other] || [dict get $gate_offsets $other] <= $half_step } {
          set late 0
        }
      }
      if { !$late } {
        break
      }
      if { [llength [[[$buffer findITerm Y] getNet] getITerms]] == 2 } {
        set candidate $buffer
        set candidate_gates $gates
      }
      set buffer [pin_driver [$buffer findITerm A]]
    }
    if { $candidate eq "" } {
      continue
    }
    set input_net [[$candidate findITerm A] getNet]
    set output_net [[$candidate findITerm Y] getNet]
    foreach iterm [$output_net getITerms] {
      if { [$iterm getIoType] eq "INPUT" } {
        set load $iterm
      }
    }
    lappend removed [$candidate getName]
    lappend shifted {*}$candidate_gates
    $load disconnect
    odb::dbInst_destroy $candidate
    odb::dbNet_destroy $output_net
    $load connect $input_net
  }
  utl::info FLW 76 "ECO: single-load buffers taken out ahead of late gates: [join $removed {, }]."

  set sram_feeds [dict create]
  foreach inst [$block getInsts] {
    if { [string match fakeram7_* [[$inst getMaster] getName]] } {
      set iterm [$inst findITerm clk]
      dict lappend sram_feeds [pin_driver $iterm] [pin_arrival $iterm clk_core]
    }
  }
  set sram_mean [mean_of [concat {*}[dict values $sram_feeds]]]
  dict for {feed values} $sram_feeds {
    set count [expr { int(round(($sram_mean - [mean_of $values]) / $::delay_step)) }]
    for { set i 0 } { $i < $count } { incr i } {
      delay_input $block [$feed findITerm A] "[$feed getName]_eco_delay$i"
    }
    if { $count > 0 } {
      utl::info FLW 77 [format "%s: SRAM pins %.1f ps before the SRAMs' mean, %d stages." [$feed getName] \
        [expr { $sram_mean - [mean_of $values] }] $count]
    }
  }

  # The edited clock nets lose their wires and are estimated from placement,
  # since the extraction no longer matches them (EST-0104 in repair).
  set released [eco_release_wires $block $cells_before $nets_before {}]
  utl::info FLW 78 "ECO: wires of $released clock nets released after the clock edits."
  eco_parasitics $::env(BUILD_DIR)/${eco_in}_clock.spef $corners

  # Early lockup latches and leaves, measured after the edits above; 75 ps
  # of clock-pin slew at SS stands for the 60 ps limit at TT. A leaf gets
  # stages from one whole stage early: on the fourth build, u_bus1.wb_valid's
  # leaf, left by a threshold of one and a half stages, sat 43.9 ps before
  # the mean at sign-off against the port registers' 42.7 ps (record
  # top_fourth).
  lassign [eco_snapshot $block] cells_clock nets_clock
  set stages [eco_raise_early_sinks $block clk_core 75.0 1.0]
  set released [eco_release_wires $block $cells_clock $nets_clock {}]
  utl::info FLW 83 "ECO: $stages delay stages ahead of early latches and leaves, wires of $released nets released."
  eco_parasitics $::env(BUILD_DIR)/${eco_in}_latches.spef $corners
} else {

  # The first round's hold buffers were placed against clock nets estimated
  # from placement, which read the moved fabric leaves 36 ps early, so some
  # sit on clk_fab to clk_core setup paths where the routed clocks no
  # longer need them. repair_timing's own buffer removal stops here with
  # GRT-0703 under the incremental global route.
  set removed [eco_remove_hold_buffers $block 10.0]
  utl::info FLW 79 "ECO: [llength $removed] hold buffers removed from failing setup paths: [join $removed {, }]."
  set released [eco_release_wires $block $cells_before $nets_before {}]
  eco_parasitics $::env(BUILD_DIR)/${eco_in}_unbuffered.spef $corners
}

# ----------------------------------------------------------------------------
# Slew, setup and hold
# ----------------------------------------------------------------------------

# Clock nets stay out of repair, which had put wire buffers on the fabric
# tree at global route. scan_mode is held at 0 in this mode, so repair would
# skip its long net: the case is lifted while slew and load are repaired,
# and set again. Repair judges the nets that it buffers on placement
# estimates: on the closing build of the second round, 37 pins that it had
# left at 320 ps read up to 390 ps once routed and extracted, and a check of
# repair on that layout left them at exactly 320 ps. Repair therefore aims
# 10% below the limit. On the third build, 8 pins still read up to 360 ps
# at sign-off: nets from partition outputs, which the partition now drives
# harder, and one net behind a wire buffer that this repair had placed and
# the route after it lengthened (record top_closing). Repair aims 20%
# below the limit.
set clock_nets {}
foreach net [$block getNets] {
  if { [$net getSigType] eq "CLOCK" } {
    lappend clock_nets [get_nets [$net getName]]
  }
}
set_dont_touch $clock_nets
unset_case_analysis [get_ports scan_mode]
repair_design -slew_margin 20
set_case_analysis 0 [get_ports scan_mode]

# Setup by sizing and threshold swaps only: rebuffering on extracted wires
# builds trees from global routes that do not reach every pin (RSZ-0074).
# The detailed route after the ECO routes every net again, which moved
# slack by up to 11 ps on the first ECO. On the fourth build the second
# round met setup with a 12 ps margin and its reroute left bus 0's select
# path at -10.2 ps (record top_fourth), a loss of 22 ps, so the setup
# margin is 25 ps.
repair_timing -setup -setup_margin 25 -repair_tns 100 -skip_buffer_removal -skip_buffering -skip_gate_cloning
unset_dont_use [get_lib_cells */HB*]
repair_timing -hold -hold_margin 10
unset_dont_touch $clock_nets
report_stage_figures "ECO, functional mode" $report_dir/${eco_out}_figures.rpt
report_clock_slew "ECO, functional mode"
eco_hold_figures "ECO"

# ----------------------------------------------------------------------------
# Legal placement and new global routes
# ----------------------------------------------------------------------------

eco_legalize $block $cells_before
set violation_nets [eco_violation_nets $report_dir/$eco_drc]
set released [eco_release_wires $block $cells_before $nets_before $violation_nets]
utl::info FLW 72 "ECO: wires of $released nets released, [llength $violation_nets] of them for router violations."
global_route -end_incremental -allow_congestion

write_db $::env(BUILD_DIR)/${eco_out}_func.odb
