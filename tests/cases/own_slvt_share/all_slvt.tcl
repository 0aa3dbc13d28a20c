# ============================================================================
# all_slvt.tcl : swaps every RVT and LVT cell of a database copy to SLVT
# ============================================================================

read_db $::env(EDIT_IN)
set db [ord::get_db]
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {[regsub {_ASAP7_75t_[LR]$} $name {_ASAP7_75t_SL} twin] && [set master [$db findMaster $twin]] ne "NULL"} {
    $inst swapMaster $master
    incr swapped
  }
}
puts "swapped $swapped cells"
write_db $::env(EDIT_OUT)
