# ============================================================================
# pdn.tcl : iwb_port power grid, M1 to M5
# ============================================================================

source flow/common/libraries.tcl
source flow/common/pins.tcl
source flow/iwb_port/settings.tcl

read_db $stage_dir/2_scan.odb
set_flow_options

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Grid
# Rails on M1 and M2 follow the rows. M5 straps in VDD and VSS pairs carry
# the block pins, where the top joins its M6 and M7 straps.
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset $strap_offset \
  -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
pdngen

# North pins against the straps
set block   [ord::get_db_block]
set keep    [expr {2 * [[[ord::get_db_tech] findLayer $north_pin_layer] getSpacing]}]
set clear   [expr {double($keep) / [$block getDbUnitsPerMicron]}]
set straps  [strap_spans $block $north_pin_layer]
set crossed 0
foreach pin [edge_pin_spans $block $north_pin_layer] {
  lassign $pin name low high
  if {![span_is_free $low $high $straps $keep]} {
    utl::warn FLW 130 "Pin $name on $north_pin_layer lies within $clear um of a supply strap."
    incr crossed
  }
}
if {$crossed > 0} {
  utl::error FLW 131 "$crossed pins on $north_pin_layer lie on or beside a supply strap."
}
utl::info FLW 132 "[llength $straps] straps on $north_pin_layer, every pin on that layer clear of them by $clear um."

write_db $stage_dir/2_pdn.odb
