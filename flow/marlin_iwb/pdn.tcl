# ============================================================================
# pdn.tcl : top power grid on M1 to M7
# ============================================================================

source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(BUILD_DIR)/2_2_macros.odb

# Supply connections
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# Strap centres sit on their layer's tracks. M6 and M7 run over the partitions
# and SRAMs, which block only M5 and M4 and below. M7 is the top's pin layer,
# fed where the parent's M8 straps cross it.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

#              layer  width   spacing  pitch    offset
foreach strap {
              {M5     0.120   0.072    4.320    1.440}
              {M6     0.288   0.096    4.352    1.472}
              {M7     0.544   0.096    10.752   1.024}
} {
  lassign $strap layer width spacing pitch offset
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen's own V6 arrays stand 34 nm apart, under the deck's 45 nm.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# ----------------------------------------------------------------------------
# Partitions: their M5 straps meet the core M6 straps
# ----------------------------------------------------------------------------

define_pdn_grid -macro -cells iwb_port -name partition -voltage_domains CORE -halo {1 1 1 1}
add_pdn_connect -grid partition -layers {M5 M6}

# ----------------------------------------------------------------------------
# SRAMs: M5 straps across their M4 rails, up to the core M6 straps
# ----------------------------------------------------------------------------

define_pdn_grid -macro -cells {fakeram7_64x256 fakeram7_64x28} -name sram -voltage_domains CORE -halo {1 1 1 1}
add_pdn_stripe -grid sram -layer M5 -width 0.120 -spacing 0.072 -pitch 2.160 -offset 0.540
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen
global_connect
utl::info FLW 30 "Grid built."

# Every supply pin must reach the grid
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(BUILD_DIR)/2_3_pdn.odb
