# ============================================================================
# global_place.tcl : scan flops, guided global placement and chains
# ============================================================================

source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/scan.tcl
read_db $::env(BUILD_DIR)/2_3_pdn.odb
source $::env(FLOW_DIR)/outline.tcl
set block [ord::get_db_block]

# Scan flops
set candidates [top_scan_candidates $block]
foreach port $scan_clocks {
  puts "scan: $port has [dict size [dict filter $candidates value $port]] scan registers"
}
swap_scan_flops $block $candidates scan_en
connect_gate_test_pins $block scan_en

read_sdc $::env(TOP_SDC)
set_flow_options

# Port buffers
buffer_ports

# ----------------------------------------------------------------------------
# Placement guides
# ----------------------------------------------------------------------------

proc microns_to_dbu { values } {
  global dbu
  return [lmap value $values { expr { round($value * $dbu) } }]
}

# The gap row between the south partitions and their SRAM groups, and the
# channels between the south partitions, carry the partitions' beats into
# the pin channels and the MAC wires of ports 0 to 3. Left open, the placer
# filled them with bus 0's select and registers, and global routing
# overflowed there. Partial blockages keep them for wires and the few
# buffers that the SRAM inputs need. They serve placement only and are
# removed once it is done.
set guard 10
set gap_row [list [expr { [lindex $port_origin(4) 0] + $port_width }] [expr { $edge_y + $port_height }] \
                  [expr { $S - $edge_x }] $south_y]
set guards [list $gap_row]
for { set p 0 } { $p < 4 } { incr p } {
  set east [expr { [lindex $port_origin($p) 0] + $port_width }]
  set next [expr { $p < 3 ? [lindex $port_origin([expr { $p + 1 }]) 0] : $S - $edge_x }]
  lappend guards [list $east $edge_y $next [expr { $edge_y + $port_height }]]
}

# The pin channels of the SRAM groups and the gaps between the south groups
# carry every read bit out to the inner band. With the south channels held,
# bus 0's select and the counters still settled in the pin channels and
# between the groups, and the wires leaving them overflowed over the SRAMs
# on M6, the only free horizontal layer there.
for { set p 0 } { $p < 8 } { incr p } {
  lassign $slot_origin($p) x y
  lappend guards [list [expr { $x + $beat_width }] $y [expr { $x + $beat1_dx }] [expr { $y + $group_height }]]
  if { $p < 3 } {
    lappend guards [list [expr { $x + $group_width }] $south_y [lindex $slot_origin([expr { $p + 1 }]) 0] [expr { $south_y + $group_height }]]
  }
}

# The channel between the west partitions and their SRAM groups, and the
# gaps between those groups, carry the west ports' beats. The counters
# settled there, between the groups of ports 5 and 6, and overflowed them.
# Held, they move to the north end of the west leg beside the AHB-Lite
# slave, and bus 1 to the open band east of the west groups.
set west_east [expr { $west_x + $group_width }]
lappend guards [list [expr { $edge_x + $port_width }] $edge_y $west_x [expr { $S - $edge_y }]]
for { set p 4 } { $p < 8 } { incr p } {
  set top [expr { [lindex $slot_origin($p) 1] + $group_height }]
  set next [expr { $p < 7 ? [lindex $slot_origin([expr { $p + 1 }]) 1] : $S - $edge_y }]
  lappend guards [list $west_x $top $west_east $next]
}

# Closed channel ends
# Each south partition has its configuration pins at the south end of its
# east edge, and the registers that drive them settled beside them, at the
# closed end of the channel. The clock tree reached them through its own
# wire buffers 150 ps after the register mean, the tree stage raised every
# other leaf toward them, and the routed tree passed 595 ps of insertion
# (record top_tree4). Held free below their last 24 um, the channels leave
# those registers at their mouths.
set ends [list [list [expr { [lindex $port_origin(4) 0] + $port_width }] $edge_y \
                     [lindex $port_origin(0) 0] [expr { $edge_y + $port_height - 24.0 }]]]
for { set p 0 } { $p < 4 } { incr p } {
  set east [expr { [lindex $port_origin($p) 0] + $port_width }]
  set next [expr { $p < 3 ? [lindex $port_origin([expr { $p + 1 }]) 0] : $S - $edge_x }]
  lappend ends [list $east $edge_y $next [expr { $edge_y + $port_height - 24.0 }]]
}

set blockages {}
foreach box $guards {
  lappend blockages [odb::dbBlockage_create $block {*}[microns_to_dbu $box]]
  [lindex $blockages end] setMaxDensity $guard
  utl::info FLW 40 [format "Placement held to %d%% in (%.1f %.1f) to (%.1f %.1f) um." $guard {*}$box]
}
foreach box $ends {
  lappend blockages [odb::dbBlockage_create $block {*}[microns_to_dbu $box]]
  utl::info FLW 41 [format "Placement held free in (%.1f %.1f) to (%.1f %.1f) um." {*}$box]
}

# ----------------------------------------------------------------------------
# Placement and chains
# ----------------------------------------------------------------------------

global_placement -density 0.60 -timing_driven -pad_left 1 -pad_right 1
foreach blockage $blockages {
  odb::dbBlockage_destroy $blockage
}

# Configuration registers at the channel mouths
# Held out of the channel ends, stage 2's configuration registers settled
# in the margin strip south of its partition instead, and the tree reached
# them through two wire buffers again. Each stage's are moved to the middle
# of the open last 24 um of the channel beside its partition, and the
# detailed placement legalizes them there.
set dbu [$block getDbUnitsPerMicron]
foreach box $ends p {4 0 1 2 3} {
  lassign $box west south east north
  set x [expr { round(($west + $east) / 2.0 * $dbu) }]
  set y [expr { round(($north + 12.0) * $dbu) }]
  set count 0
  foreach inst [$block getInsts] {
    if { [string match "u_stage$p/cfg_*" [$inst getName]] } {
      $inst setLocation $x $y
      incr count
    }
  }
  utl::info FLW 42 [format "%d configuration registers of stage %d moved to (%.1f %.1f) um." $count $p [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]]
}

stitch_top_chains $block
estimate_parasitics -placement

# Slew, load and long-wire repair
# The enable is freed so that it gets its buffer tree.
free_scan_enable scan_en
repair_design
report_design_area
write_db $::env(BUILD_DIR)/3_1_place_gp.odb
