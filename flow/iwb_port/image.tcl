# ============================================================================
# image.tcl : iwb_port layout picture
# ============================================================================

source flow/common/scan.tcl
source flow/iwb_port/settings.tcl

read_db $stage_dir/3_place_dp.odb
set block [ord::get_db_block]
set die   [$block getDieArea]
set dbu   [$block getDbUnitsPerMicron]
set area  [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]

# Registers coloured by clock
set group 0
foreach port $scan_clocks {
  dict for {name clock} [register_domains $block $scan_clocks] {
    if {$clock eq $port} {
      gui::highlight_inst $name $group
    }
  }
  incr group
}

# Cells and pins, without the supply rails
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Layers/M1" visible false
gui::set_display_controls "Layers/M2" visible false
save_image -area $area -width 1000 [file normalize $stage_dir/reports/iwb_port_placed.png]
