# ============================================================================
# route_image.tcl : iwb_port routed layout picture
# ============================================================================

source flow/iwb_port/settings.tcl

read_db $stage_dir/6_final.odb
set block [ord::get_db_block]
set die   [$block getDieArea]
set dbu   [$block getDbUnitsPerMicron]
set area  [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]

# Signal and clock wires on M2 to M5, without the rails and fill
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Layers/M1" visible false
gui::set_display_controls "Instances/Physical/Fill cell" visible false
save_image -area $area -width 640 [file normalize $stage_dir/reports/iwb_port_routed.png]

