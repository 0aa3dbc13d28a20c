# ============================================================================
# export_db.tcl : netlist, estimated SPEF and cell census of a database
# ============================================================================

set database $::env(EXPORT_DB)
set stem     $::env(EXPORT_STEM)
set platform $::env(FLOW_HOME)/platforms/asap7

read_db $database
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Netlist without physical cells
set physical {}
foreach master_name {TAPCELL* FILLER* DECAP*} {
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[string match $master_name [$master getName]]} {
        lappend physical [$master getName]
      }
    }
  }
}
write_verilog -remove_cells $physical $stem.v

# Estimated parasitics from placement
# Used only where no extracted SPEF exists, and every check that reads them
# says so and fails.
if {$::env(EXPORT_SPEF)} {
  source $platform/liberty_suppressions.tcl
  foreach vt {L R SL} {
    foreach {family date} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
      read_liberty $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}VT_SS_nldm_$date
    }
  }
  foreach lib [glob -nocomplain build/views/fakeram7_*.lib build/iwb_port/views/iwb_port_SS.lib] {
    read_liberty $lib
  }
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement -spef_file $stem.spef
}

# ============================================================================
# Census
# ============================================================================

set out [open $stem.census w]
puts $out "DATABASE $database"

set die  [$block getDieArea]
set core [$block getCoreArea]
foreach {key box} [list DIE $die CORE $core] {
  puts $out [format "%s %.4f %.4f %.4f %.4f" $key \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

# Masters with counts and areas, hold-repair cells apart
# Hold repair names its buffers hold<N>.
array set count {}
array set area {}
array set hold_count {}
array set hold_area {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  set size   [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {![info exists count($name)]} {
    set count($name) 0
    set area($name) 0.0
    set hold_count($name) 0
    set hold_area($name) 0.0
  }
  incr count($name)
  set area($name) [expr {$area($name) + $size}]
  if {[string match hold* [$inst getName]]} {
    incr hold_count($name)
    set hold_area($name) [expr {$hold_area($name) + $size}]
  }
  if {[$master isBlock]} {
    set box [$inst getBBox]
    puts $out [format "BLOCK %s %s %.4f %.4f %.4f %.4f %s" [$inst getName] $name \
      [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
      [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}] [$inst getOrient]]
  }
}
foreach name [lsort [array names count]] {
  set type [[[ord::get_db] findMaster $name] getType]
  puts $out [format "MASTER %s %s %d %.4f %d %.4f" $name $type $count($name) $area($name) \
    $hold_count($name) $hold_area($name)]
}
puts $out "END"
close $out
