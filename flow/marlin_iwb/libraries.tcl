# ============================================================================
# libraries.tcl : top-level LEF and Liberty by corner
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

# Timing views, SS alone or SS, TT and FF together
# The SRAMs have only a typical view, which serves every corner under the
# SDC's derate. Setup is read at SS and hold at every corner.
set corners [expr { [info exists ::env(TOP_CORNERS)] ? $::env(TOP_CORNERS) : "SS" }]
if { [llength $corners] > 1 } {
  define_corners {*}$corners
}
source $platform_dir/liberty_suppressions.tcl

# Sequential views: the kit's, or run-time copies named by SEQ_LIB_DIR
set seq_lib_dir [expr { [info exists ::env(SEQ_LIB_DIR)] ? $::env(SEQ_LIB_DIR) : "$platform_dir/lib/NLDM" }]
foreach corner $corners {
  set corner_option [expr { [llength $corners] > 1 ? [list -corner $corner] : {} }]
  foreach vt $::env(TOP_VT) {
    foreach group {AO_@_#_nldm_211120.lib.gz INVBUF_@_#_nldm_220122.lib.gz OA_@_#_nldm_211120.lib.gz
                   SEQ_@_#_nldm_220123.lib SIMPLE_@_#_nldm_211120.lib.gz} {
      set lib_dir [expr { [string match SEQ_* $group] ? $seq_lib_dir : "$platform_dir/lib/NLDM" }]
      read_liberty {*}$corner_option $lib_dir/asap7sc7p5t_[string map [list @ $vt # $corner] $group]
    }
  }
  foreach lib $::env(SRAM_LIBS) {
    read_liberty {*}$corner_option $lib
  }
  read_liberty {*}$corner_option [string map [list _SS.lib _$corner.lib] $::env(PORT_LIB)]
}

# Cells kept out of repair, and wire estimates
# The thin xp variants, scan flops and clock gates stay where synthesis and
# scan put them, and DFFHQx4 has no scan twin. Clock nets are estimated as
# M6 wires: on the routed top of the first pass, whose clock nets run on M4
# to M7, the extracted register arrivals at SS had a mean of 475 ps, and the
# placement estimate gave 505 ps with M5 wires and 480 ps with M6 wires.
proc set_flow_options {} {
  foreach pattern {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*} {
    set cells [get_lib_cells -quiet */$pattern]
    if { [llength $cells] } {
      set_dont_use $cells
    }
  }
  source $::platform_dir/setRC.tcl
  set_wire_rc -clock -layer M6
}

# Planned SRAM clock lead, placement sessions only
# The tree will tap the SRAM clock pins about 60 ps ahead of the mean
# register arrival at SS. With ideal clocks the lead stands in as a negative
# latency on those pins, so that repair and reports see the planned read path.
proc model_sram_clock_lead { lead_ps } {
  set srams [get_cells -filter "ref_name =~ fakeram7_*"]
  set_clock_latency -clock clk_core [expr { -$lead_ps }] [get_pins -of_objects $srams -filter "name == clk"]
}
