# ============================================================================
# libraries.tcl : top-level LEF and slow-corner Liberty
# ============================================================================

set platform_dir $::env(FLOW_HOME)/platforms/asap7

# Physical views
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set lef_tag {RVT R LVT L SLVT SL}
foreach vt $::env(TOP_VT) {
  read_lef $platform_dir/lef/asap7sc7p5t_28_[dict get $lef_tag $vt]_1x_220121a.lef
}
foreach lef $::env(SRAM_LEFS) {
  read_lef $lef
}
read_lef $::env(PORT_LEF)

# Timing views at SS
source $platform_dir/liberty_suppressions.tcl
foreach vt $::env(TOP_VT) {
  foreach group {AO_@_SS_nldm_211120.lib.gz INVBUF_@_SS_nldm_220122.lib.gz OA_@_SS_nldm_211120.lib.gz
                 SEQ_@_SS_nldm_220123.lib SIMPLE_@_SS_nldm_211120.lib.gz} {
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_[string map [list @ ${vt}] $group]
  }
}
foreach lib $::env(SRAM_LIBS) {
  read_liberty $lib
}
read_liberty $::env(PORT_LIB)

# Cells kept out of repair, and wire estimates
# The thin xp variants, scan flops and clock gates stay where synthesis and
# scan put them, and DFFHQx4 has no scan twin. Clock nets run on M5, whose
# resistance is well below the platform's clock estimate.
proc set_flow_options {} {
  foreach pattern {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*} {
    set cells [get_lib_cells -quiet */$pattern]
    if { [llength $cells] } {
      set_dont_use $cells
    }
  }
  source $::platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
}

# Planned SRAM clock lead, placement sessions only
# The tree will tap the SRAM clock pins about 60 ps ahead of the mean
# register arrival at SS. With ideal clocks the lead stands in as a negative
# latency on those pins, so that repair and reports see the planned read path.
proc model_sram_clock_lead { lead_ps } {
  set srams [get_cells -filter "ref_name =~ fakeram7_*"]
  set_clock_latency -clock clk_core [expr { -$lead_ps }] [get_pins -of_objects $srams -filter "name == clk"]
}
