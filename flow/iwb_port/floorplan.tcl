# ============================================================================
# floorplan.tcl : iwb_port outline, pins, keep-outs and taps
# ============================================================================

source flow/common/libraries.tcl
source flow/common/pins.tcl
source flow/common/scan.tcl
source flow/iwb_port/settings.tcl

read_physical_views
read_verilog $stage_dir/1_synth.v
link_design $design
set_flow_options
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Area from the netlist
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth] * [$master getHeight]) / $dbu / $dbu}]
}
set scan_growth [scan_area_growth $block [scan_candidates $block $scan_clocks]]

# Side of the partition
# The side is the nearest multiple of the top's 2.16 um macro grid, which is
# a whole number of rows, sites and M4 and M5 tracks, so that the
# partition's pins land on the top's tracks.
set core_area  [expr {($cell_area + $scan_growth) * (1.0 + $growth) / $utilization}]
set side       [expr {round((sqrt($core_area) + 2 * $core_margin) / $macro_grid) * $macro_grid}]
set core_side  [expr {$side - 2 * $core_margin}]
puts [format "floorplan: cells %.1f um2, scan growth %.1f um2, core %.2f um2" $cell_area $scan_growth $core_area]
puts [format "floorplan: partition side P = %.3f um, core side %.3f um" $side $core_side]

initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $side $side] \
  -core_area [list $core_margin $core_margin [expr {$side - $core_margin}] [expr {$side - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

# Pins by edge
# The north pins keep clear of the M5 straps that the grid stage will draw,
# which run to the die edge, so that no pin shorts to a strap.
set straps {}
set strap_x [expr {[[$block getCoreArea] xMin] + round($strap_offset * $dbu)}]
while {$strap_x < [[$block getDieArea] xMax]} {
  set low  [expr {$strap_x - round($strap_width * $dbu / 2)}]
  set high [expr {$low + round((2 * $strap_width + $strap_spacing) * $dbu)}]
  lappend straps [list $low $high]
  incr strap_x [expr {round($strap_pitch * $dbu)}]
}
place_pin_plan $block $pin_plan $side_pin_layer $north_pin_layer $pin_length $straps
foreach port $scan_clocks {
  [$block findBTerm $port] setSigType CLOCK
}

# Taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L

# Keep-outs in front of the MAC and cell pin walls
# The bands start inside the row-end caps, which must stay in legal rows.
# A tap column that falls in a band is removed, and the caps beside it serve
# those rows.
set core  [$block getCoreArea]
set cap   [[[ord::get_db] findMaster TAPCELL_ASAP7_75t_L] getWidth]
set depth [expr {round($keepout_depth * $dbu)}]
foreach {group edge low high names} $pin_plan {
  if {$group ni {mac cells}} {
    continue
  }
  set y_low  [expr {round($low * $side * $dbu)}]
  set y_high [expr {round($high * $side * $dbu)}]
  if {$edge eq "west"} {
    set keepout [odb::dbBlockage_create $block [expr {[$core xMin] + $cap}] $y_low [expr {[$core xMin] + $cap + $depth}] $y_high]
  } else {
    set keepout [odb::dbBlockage_create $block [expr {[$core xMax] - $cap - $depth}] $y_low [expr {[$core xMax] - $cap}] $y_high]
  }
  set band [$keepout getBBox]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[string match TAP_* [$inst getName]] && [$box xMin] < [$band xMax] && [$band xMin] < [$box xMax] && [$box yMin] < [$band yMax] && [$band yMin] < [$box yMax]} {
      odb::dbInst_destroy $inst
    }
  }
}

write_db $stage_dir/2_floorplan.odb
