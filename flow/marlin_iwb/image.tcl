# ============================================================================
# image.tcl : layout picture of the top
# ============================================================================

read_db $::env(IMAGE_DB)
set die [[ord::get_db_block] getDieArea]
set side [ord::dbu_to_microns [$die dx]]

# Macros with names, standard cells and pins, no supply straps
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Shape Types/Pins" visible true
gui::set_display_controls "Misc/Instances/Names" visible true
gui::set_display_controls "Misc/Scale bar" visible true

# Units in colour: buses, staging, free pointers, registers and counters
#          pattern                                   highlight group
foreach unit {
         {{^u_bus[01]\.}                             0}
         {{^u_stage[0-7]\.}                          1}
         {{^u_free_ptr[01]\.|^u_sched\.}             2}
         {{^u_ahb\.|^u_regs\.|^u_counters\.}         3}
} {
  lassign $unit pattern group
  foreach inst [[ord::get_db_block] getInsts] {
    if { [regexp $pattern [$inst getName]] && ![[$inst getMaster] isBlock] } {
      gui::highlight_inst [$inst getName] $group
    }
  }
}

save_image -area [list 0 0 $side $side] -width 900 $::env(IMAGE_PNG)
