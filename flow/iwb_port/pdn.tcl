# ============================================================================
# pdn.tcl : iwb_port power grid, M1 to M5
# ============================================================================

source flow/common/libraries.tcl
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
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.35 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
pdngen

write_db $stage_dir/2_pdn.odb
