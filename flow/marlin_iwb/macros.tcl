# ============================================================================
# macros.tcl : partitions and staging SRAMs in their slots
# ============================================================================

source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(BUILD_DIR)/2_1_floorplan.odb
source $::env(FLOW_DIR)/outline.tcl
set block [ord::get_db_block]

proc place_fixed { inst x y orientation } {
  global dbu
  $inst setOrient $orientation
  $inst setLocation [expr { round($x * $dbu) }] [expr { round($y * $dbu) }]
  $inst setPlacementStatus LOCKED
}

# Find the partitions and SRAMs by master, each port by its instance name
array unset ports
array unset beats
array unset headers
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if { $master == "iwb_port" && [regexp {u_port(\d)} $name -> p] } {
    set ports($p) $inst
  } elseif { $master == "fakeram7_64x256" && [regexp {u_stage(\d)} $name -> p] } {
    lappend beats($p) $inst
  } elseif { $master == "fakeram7_64x28" && [regexp {u_stage(\d)} $name -> p] } {
    set headers($p) $inst
  }
}
for { set p 0 } { $p < 8 } { incr p } {
  if { ![info exists ports($p)] || ![info exists headers($p)] || [llength $beats($p)] != 2 } {
    utl::error FLW 20 "Port $p lacks its partition or one of its three SRAMs."
  }
}

# Partitions, all R0
for { set p 0 } { $p < 8 } { incr p } {
  place_fixed $ports($p) {*}$port_origin($p) R0
}

# SRAM groups: beat 0 mirrored so that both beats face the pin channel
for { set p 0 } { $p < 8 } { incr p } {
  lassign $slot_origin($p) x y
  lassign [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $beats($p)] beat0 beat1
  place_fixed $beat0 $x $y MY
  place_fixed $beat1 [expr { $x + $beat1_dx }] $y R0
  place_fixed $headers($p) [expr { $x + $beat1_dx }] [expr { $y + $header_rise }] R0
  utl::info FLW 21 [format "Port %d slot at (%.3f, %.3f), beat 0 %s, beat 1 %s, header %s." \
                      $p $x $y [$beat0 getName] [$beat1 getName] [$headers($p) getName]]
}

# No two macros may overlap, and each must lie inside the L
set placed {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend placed $inst
  }
}
foreach a $placed {
  set box [$a getBBox]
  if { [$box xMax] > round($S * $dbu) || [$box yMax] > round($S * $dbu)
       || ([$box xMax] > round($half * $dbu) && [$box yMax] > round($half * $dbu)) } {
    utl::error FLW 22 "[$a getName] leaves the outline."
  }
  foreach b $placed {
    if { $a == $b } {
      continue
    }
    set other [$b getBBox]
    if { [$box xMin] < [$other xMax] && [$other xMin] < [$box xMax]
         && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax] } {
      utl::error FLW 23 "[$a getName] overlaps [$b getName]."
    }
  }
}

# Keep-outs: rows stop 1 um short of every macro, then taps and end caps
set tap_cell TAPCELL_ASAP7_75t_[dict get {RVT R LVT L SLVT SL} [lindex $::env(TOP_VT) 0]]
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x 1.0 -halo_width_y 1.08

write_db $::env(BUILD_DIR)/2_2_macros.odb
