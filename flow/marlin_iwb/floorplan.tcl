# ============================================================================
# floorplan.tcl : L-shaped outline, rows, tracks and pins
# ============================================================================

source $::env(FLOW_DIR)/libraries.tcl
read_verilog $::env(NETLIST)
link_design marlin_iwb
source $::env(FLOW_DIR)/outline.tcl

# Outline: a square of side S without its north-east quarter. The core stands
# two rows and eight sites inside it, so that the outer rails get their vias.
set outline [list 0 0  $S 0  $S $half  $half $half  $half $S  0 $S]
set inset_x 0.432
set inset_y 0.540
set core [list $inset_x $inset_y  [expr { $S - $inset_x }] $inset_y  [expr { $S - $inset_x }] [expr { $half - $inset_y }] \
               [expr { $half - $inset_x }] [expr { $half - $inset_y }]  [expr { $half - $inset_x }] [expr { $S - $inset_y }] \
               $inset_x [expr { $S - $inset_y }]]
initialize_floorplan -die_area $outline -core_area $core -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

utl::info FLW 10 [format "Partition side P %.3f um, outline side S %.3f um, notch corner at %.3f um." $P $S $half]

# M2 keep-out along the notch
# The rows end 0.432 um short of the notch's west edge and 0.540 um short of
# its south edge, and a reroute once left an M2 wire in that strip within
# the spacing of the edge. Nothing in the strip needs M2, so it is blocked
# from one M2 pitch beyond the core, clear of the last rail.
set m2      [[ord::get_db_tech] findLayer M2]
set m2_gap  [expr { [$m2 getPitch] / double($dbu) }]
set block   [ord::get_db_block]
foreach strip [list \
    [list [expr { $half - $inset_x + $m2_gap }] [expr { $half - $inset_y + $m2_gap }] $half $S] \
    [list [expr { $half - $inset_x + $m2_gap }] [expr { $half - $inset_y + $m2_gap }] $S $half]] {
  odb::dbObstruction_create $block $m2 {*}[lmap value $strip { expr { round($value * $dbu) } }]
}

# Keep-outs along the notch's edges, above M2
# The detailed router and sign-off treat the notch as an obstruction, with
# the spacing rules of every layer against its edges. A band of the layers
# that run along an edge is blocked next to it, M3, M5 and M7 at the west
# edge and M4 and M6 at the south edge, so that no wire runs along an edge
# and no via lands at the outer end of an edge pin. The layer of the edge's
# own pins stays free, and the band is half the pin depth, so that a pin is
# reached through a via in its inner half.
set notch_band 0.120
set layer_bands [list \
    [list {M3 M5 M7} [expr { $half - $notch_band }] [expr { $half - $notch_band }] $half $S] \
    [list {M4 M6} [expr { $half - $notch_band }] [expr { $half - $notch_band }] $S $half]]
foreach band $layer_bands {
  lassign $band layers x0 y0 x1 y1
  foreach name $layers {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $name] \
      {*}[lmap value [list $x0 $y0 $x1 $y1] { expr { round($value * $dbu) } }]
  }
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Pins on a bottom or top edge use M5, on a left or right edge M4, each on
# its track grid and wholly inside the outline.
set pin_depth 0.240
proc place_edge_pins { names edge fixed from to pitch } {
  global pin_depth
  set count [llength $names]
  if { $count == 0 } {
    return
  }
  set step [expr { ($to - $from) / $count }]
  if { $step < $pitch } {
    utl::error FLW 2 "$count pins need [expr { $count * $pitch }] um on a $edge edge, $from to $to."
  }
  set inward [dict get {bottom 1 left 1 top -1 right -1} $edge]
  set depth_centre [expr { $fixed + $inward * $pin_depth / 2 }]
  set i 0
  foreach name $names {
    set along [expr { $from + ($i + 0.5) * $step }]
    set along [expr { 0.012 + round(($along - 0.012) / 0.048) * 0.048 }]
    if { $edge == "bottom" || $edge == "top" } {
      place_pin -pin_name $name -layer M5 -location [list $along $depth_centre] -pin_size [list 0.024 $pin_depth]
    } else {
      place_pin -pin_name $name -layer M4 -location [list $depth_centre $along] -pin_size [list $pin_depth 0.024]
    }
    incr i
  }
}

proc bits { name width } {
  set names {}
  for { set i 0 } { $i < $width } { incr i } {
    lappend names "${name}\[$i\]"
  }
  return $names
}

# MAC pins follow the partition pins that they feed
# Each top port is sorted by the height of its partition pin, found through
# the net between them, so that no two MAC wires cross in the channel.
proc mac_pins { p } {
  global dbu
  set block [ord::get_db_block]
  set keyed {}
  foreach term [$block getBTerms] {
    if { ![regexp "^rx${p}_" [$term getName]] } {
      continue
    }
    set height ""
    foreach iterm [[$term getNet] getITerms] {
      if { [[[$iterm getInst] getMaster] getName] == "iwb_port" } {
        set box [[$iterm getMTerm] getBBox]
        set height [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]
      }
    }
    if { $height == "" } {
      utl::error FLW 4 "Port [$term getName] reaches no partition pin."
    }
    lappend keyed [list [$term getName] $height]
  }
  return [lsort -real -index 1 $keyed]
}

# Ports 0 to 3 on the south edge, in the channel west of the partition, the
# highest partition pin furthest west
set mac_pitch 0.096
for { set p 0 } { $p < 4 } { incr p } {
  set names [lreverse [lmap pin [mac_pins $p] { lindex $pin 0 }]]
  set span [expr { ([llength $names] + 1) * $mac_pitch }]
  set centre [expr { [lindex $port_origin($p) 0] - ($step_x - $port_width) / 2 }]
  place_edge_pins $names bottom 0 [expr { $centre - $span / 2 }] [expr { $centre + $span / 2 }] $mac_pitch
}

# Ports 4 to 7 on the west edge, each level with its partition pin
for { set p 4 } { $p < 8 } { incr p } {
  set base [lindex $port_origin($p) 1]
  set last -1.0
  foreach pin [mac_pins $p] {
    lassign $pin name height
    set y [expr { 0.012 + round(($base + $height - 0.012) / 0.048) * 0.048 }]
    if { $y < $last + $mac_pitch } {
      set y [expr { $last + $mac_pitch }]
    }
    place_pin -pin_name $name -layer M4 -location [list [expr { $pin_depth / 2 }] $y] -pin_size [list $pin_depth 0.024]
    set last $y
  }
}

# Write buses on the east edge of the south leg, bus 0 below bus 1
set write_bus {}
foreach b {0 1} {
  lappend write_bus {*}[concat wb${b}_valid [bits wb${b}_bank 3] [bits wb${b}_row 13] [bits wb${b}_hdr 28] [bits wb${b}_data 512]]
}
place_edge_pins $write_bus right $S $edge_y [expr { $half - $edge_y }] 0.096

# Free pointers on the notch's south side, at its east end
set free_pointer {}
foreach b {0 1} {
  lappend free_pointer {*}[concat fp${b}_valid [bits fp${b}_row 13] fp${b}_used]
}
lappend free_pointer fp_phase
place_edge_pins $free_pointer top $half [expr { $S - $edge_x - 4 * $channel }] [expr { $S - $edge_x }] 0.096

# Clocks and resets at the notch's inner corner, the core pair on its south side
place_edge_pins {clk_core rst_core_n} top $half [expr { $half + 1.0 }] [expr { $half + 5.0 }] 0.096
place_edge_pins {clk_fab rst_fab_n} right $half [expr { $half + 1.0 }] [expr { $half + 5.0 }] 0.096

# Scan on the notch's west side, north of the fabric clock
set scan_names {scan_en scan_mode}
foreach group {scan_in scan_out} {
  lappend scan_names {*}[lsort -dictionary [lmap port [get_ports ${group}*] { get_name $port }]]
}
place_edge_pins $scan_names right $half [expr { $half + 2 * $channel }] [expr { $S - $edge_y }] 0.096

# AHB-Lite on the north edge of the west leg, above port 7
set ahb_names [lsort -dictionary [lmap port [get_ports ahb_*] { get_name $port }]]
place_edge_pins $ahb_names top $S $edge_x $west_x 0.096

# Every port must have a place
foreach term [[ord::get_db_block] getBTerms] {
  set pins [$term getBPins]
  if { [llength $pins] == 0 || [[lindex $pins 0] getPlacementStatus] == "NONE" } {
    utl::error FLW 3 "Pin [$term getName] has no place in the floorplan."
  }
}

write_db $::env(BUILD_DIR)/2_1_floorplan.odb
