# ============================================================================
# crowd.tcl : adds buffers to a partition copy or moves a partition
# ============================================================================

read_db $::env(EDIT_IN)
set block [ord::get_db_block]
if {[info exists ::env(EDIT_BUFFERS)]} {
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
  for {set i 0} {$i < $::env(EDIT_BUFFERS)} {incr i} {
    odb::dbInst_create $block $master crowd_$i
  }
}
if {[info exists ::env(EDIT_MOVE)]} {
  lassign $::env(EDIT_MOVE) name dx
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  set status [$inst getPlacementStatus]
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x + round($dx * [$block getDbUnitsPerMicron])}] $y
  $inst setPlacementStatus $status
}
write_db $::env(EDIT_OUT)
