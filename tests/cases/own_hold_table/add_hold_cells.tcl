# ============================================================================
# add_hold_cells.tcl : adds unplaced hold buffers to a database copy
# ============================================================================

read_db $::env(EDIT_IN)
set block  [ord::get_db_block]
set master [[ord::get_db] findMaster HB1xp67_ASAP7_75t_R]
for {set i 0} {$i < $::env(EDIT_COUNT)} {incr i} {
  odb::dbInst_create $block $master hold_extra_$i
}
write_db $::env(EDIT_OUT)
