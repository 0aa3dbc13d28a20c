# ============================================================================
# cts.tcl : clock trees, partition feeds and SRAM feeds
# ============================================================================

source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/clock.tcl
read_db $::env(BUILD_DIR)/3_2_place_dp.odb
read_sdc $::env(TOP_SDC)
set_flow_options
source $::env(FLOW_DIR)/outline.tcl
set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M4-M7

# Macro clock pins off the register tree
# The tree builder would put the SRAMs and the partitions on one macro tree
# at the registers' arrival, which leaves the partitions' flops late by
# their own insertion and gives the SRAMs no lead. Both are fed by hand
# once the register tree stands.
set partition_pins {}
set sram_pins {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { $master == "iwb_port" } {
    set iterm [$inst findITerm clk_core]
    lappend partition_pins $iterm
  } elseif { [string match fakeram7_* $master] } {
    set iterm [$inst findITerm clk]
    lappend sram_pins $iterm
  } else {
    continue
  }
  $iterm disconnect
}
set core_net [[$block findBTerm clk_core] getNet]

# ----------------------------------------------------------------------------
# Register trees
# ----------------------------------------------------------------------------

# Clock wires are estimated as M6 wires (libraries.tcl). Buffers every
# 100 um on the trunks gave 176 ps of register skew against 208 ps without
# them, and 193 to 213 ps at 40 and 60 um, all on M5 estimates.
clock_tree_synthesis \
  -root_buf                     BUFx12_ASAP7_75t_L \
  -buf_list                     {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable \
  -sink_clustering_size         20 \
  -sink_clustering_max_diameter 30 \
  -distance_between_buffers     100 \
  -repair_clock_nets \
  -dont_use_dummy_load

set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)

# Early leaves raised into a 30 ps window below the latest. With the SRAM
# pins 60 ps ahead of the mean, the registers have about 40 ps on either
# side of it within the 100 ps window through the hierarchy.
estimate_parasitics -placement
balance_leaves $block clk_core 30.0
rehome_late_registers $block clk_core 25.0 10.0 40.0

# Late lockup latches get taps of their own, aimed at the register mean.
# The earlier stage lifted them onto the nets above their leaves, which on
# the third build's placement made u_counters' leaves 94 ps later; the
# second balance then raised every other leaf to them, and the register
# mean rose from 478 to 557 ps on estimates (record top_tree3).
set register_mean [mean_register_arrival clk_core]
tap_latches $block clk_core [expr { $register_mean + 10.0 }] $register_mean 60.0

# The moves above change the loads of upper tree nets, which can leave some
# leaves below the window again, so the leaves are balanced once more.
balance_leaves $block clk_core 30.0 again

# ----------------------------------------------------------------------------
# Partition feeds
# ----------------------------------------------------------------------------

# Each partition's flops arrive its own insertion after its clock pin, so
# the pin is fed that much ahead of the top's registers. The figure is the
# mean clk_core insertion at SS of the partition's routed tree.
set partition_insertion 156.0
set root [pin_location [$block findBTerm clk_core]]
set band_y [expr { $south_y + $group_height + 6.0 }]
set trunk_y [expr { $west_y + $group_height + ($west_step - $group_height) / 2 }]
set west_channel [expr { $edge_x + $port_width + $channel / 2 }]

foreach iterm $partition_pins {
  set inst [$iterm getInst]
  regexp {u_port(\d)} [$inst getName] -> p
  lassign [pin_location $iterm] pin_x pin_y
  if { $p < 4 } {
    # Down the gap east of the port's SRAM group, then along the gap row
    set east_end [expr { $p < 3 ? [lindex $slot_origin([expr { $p + 1 }]) 0] : $S - $edge_x }]
    set gap_x [expr { ([lindex $slot_origin($p) 0] + $group_width + $east_end) / 2 }]
    set gap_y [expr { $edge_y + $port_height + ($south_y - $edge_y - $port_height) / 2 }]
    set path [list $root [list [lindex $root 0] $band_y] [list $gap_x $band_y] [list $gap_x $gap_y] \
                   [list [expr { $pin_x + 2.0 }] $gap_y] [list [expr { $pin_x + 2.0 }] $pin_y]]
  } else {
    # West along the gap between the first two west SRAM groups, then along the channel
    set path [list $root [list [lindex $root 0] $trunk_y] [list $west_channel $trunk_y] [list $west_channel $pin_y]]
  }
  feed_pins $block $core_net [list $iterm] $path "clock_feed_port$p"
}

# ----------------------------------------------------------------------------
# SRAM feeds
# ----------------------------------------------------------------------------

# The SRAM clock pins lead the mean register arrival by 60 ps at SS, so that
# the SRAM inputs keep their hold at FF. The register tree's leaves beside
# the SRAMs arrive near the mean, and a tap on a higher level drives a long
# wire, so each port's three SRAMs get their own feed from the root along
# the inner band and down their pin channel, with delay added at its end.
set sram_lead 60.0
for { set p 0 } { $p < 8 } { incr p } {
  set pins {}
  foreach iterm $sram_pins {
    if { [regexp "^u_stage$p\[./\]" [[$iterm getInst] getName]] } {
      lappend pins $iterm
    }
  }
  lassign $slot_origin($p) x y
  set channel_x [expr { $x + ($beat_width + $beat1_dx) / 2 }]
  set pin_y [expr { [tcl::mathop::+ {*}[lmap iterm $pins { lindex [pin_location $iterm] 1 }]] / [llength $pins] }]
  if { $p < 4 } {
    set path [list $root [list [lindex $root 0] $band_y] [list $channel_x $band_y] [list $channel_x $pin_y]]
  } else {
    set gap_y [expr { $y + $group_height + ($west_step - $group_height) / 2 }]
    set path [list $root [list [lindex $root 0] $gap_y] [list $channel_x $gap_y] [list $channel_x $pin_y]]
  }
  feed_pins $block $core_net $pins $path "clock_feed_stage$p"
}

# ----------------------------------------------------------------------------
# Balance
# ----------------------------------------------------------------------------

# The feeds get their delay at their ends, where it loads nothing upstream.
estimate_parasitics -placement
set register_mean [mean_register_arrival clk_core]
report_clock_figures $::env(BUILD_DIR)/reports/cts_registers.rpt
balance_pins $block $partition_pins [expr { $register_mean - $partition_insertion }]
balance_pins $block $sram_pins [expr { $register_mean - $sram_lead }]

# ----------------------------------------------------------------------------
# clk_fab against clk_core
# ----------------------------------------------------------------------------

# The register file's core and fabric flops exchange data in one core
# cycle, so the short fabric tree, its leaves first balanced among
# themselves, is delayed at its root to the core tree's mean arrival.
balance_leaves $block clk_fab 20.0
delay_clock_root $block clk_fab [mean_register_arrival clk_core]

# Legal placement around the new buffers
set_placement_padding -global -left 1 -right 1
detailed_placement -max_displacement {2000 400}
check_placement -verbose
global_connect

estimate_parasitics -placement
report_clock_figures $::env(BUILD_DIR)/reports/cts_clock.rpt
report_clock_slew "tree"
write_db $::env(BUILD_DIR)/4_cts.odb
