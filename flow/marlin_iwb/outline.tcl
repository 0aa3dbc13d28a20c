# ============================================================================
# outline.tcl : top sizes and slots derived from the partition
# ============================================================================
#
# Partition and SRAM origins sit on a 0.432 by 2.16 um grid, the common
# multiple of the site, the row and the M4 and M5 track pitches, so that
# their pins land on the top's tracks.

set db         [ord::get_db]
set dbu        [[$db getTech] getDbUnitsPerMicron]
set grid_x     0.432
set grid_y     2.16

proc snap_up { value grid } {
  return [expr { ceil($value / $grid - 1e-6) * $grid }]
}

proc snap_down { value grid } {
  return [expr { floor($value / $grid + 1e-6) * $grid }]
}

proc master_size { name } {
  global db dbu
  set master [$db findMaster $name]
  return [list [expr { [$master getWidth] / double($dbu) }] [expr { [$master getHeight] / double($dbu) }]]
}

# Partition side and outline
lassign [master_size iwb_port] port_width port_height
set P          [expr { max($port_width, $port_height) }]
set channel    12.0
set margin     6.0
set S          [snap_up [expr { 5 * $P + 5 * $channel + 2 * $margin }] [expr { 2 * $grid_y }]]
set half       [expr { $S / 2 }]

# Partition ring: port 4 at the south-west corner, 0 to 3 east of it, 5 to 7 north of it
set edge_x     [snap_up $margin $grid_x]
set edge_y     [snap_up $margin $grid_y]
set step_x     [snap_down [expr { $P + $channel }] $grid_x]
set step_y     [snap_down [expr { $P + $channel }] $grid_y]
array unset port_origin
for { set p 0 } { $p < 4 } { incr p } {
  set port_origin($p) [list [expr { $edge_x + ($p + 1) * $step_x }] $edge_y]
}
for { set p 4 } { $p < 8 } { incr p } {
  set port_origin($p) [list $edge_x [expr { $edge_y + ($p - 4) * $step_y }]]
}
set east_gap   [expr { $S - ([lindex $port_origin(3) 0] + $port_width) }]
if { $east_gap < $channel + $margin - 0.5 } {
  utl::error FLW 1 "Port 3 leaves $east_gap um to the east edge, under a channel and a margin."
}

# SRAM group: beat 0 mirrored, pin channel, beat 1 with the header above it
lassign [master_size fakeram7_64x256] beat_width beat_height
lassign [master_size fakeram7_64x28] header_width header_height
set pin_channel  12.0
set beat1_dx     [snap_up [expr { $beat_width + $pin_channel }] $grid_x]
set group_width  [expr { $beat1_dx + $beat_width }]
set header_rise  [snap_up $beat_height $grid_y]
set group_height [expr { $header_rise + $header_height }]
set sram_gap     $channel

# South slots end at the east edge of the channel beyond their partition
set south_y    [snap_up [expr { $edge_y + $port_height + $sram_gap }] $grid_y]
array unset slot_origin
for { set p 0 } { $p < 4 } { incr p } {
  set east_end [expr { [lindex $port_origin($p) 0] + $step_x }]
  set slot_origin($p) [list [snap_down [expr { $east_end - $group_width }] $grid_x] $south_y]
}

# West slots start north of the south slots, port 4 first
set west_x     [expr { $edge_x + $step_x }]
set west_y     [snap_up [expr { $south_y + $group_height + $sram_gap }] $grid_y]
set west_step  [snap_down [expr { ($S - $edge_y - $west_y - $group_height) / 3 }] $grid_y]
set west_step  [expr { min($west_step, $step_y) }]
for { set p 4 } { $p < 8 } { incr p } {
  set slot_origin($p) [list $west_x [expr { $west_y + ($p - 4) * $west_step }]]
}
