# ============================================================================
# libraries.tcl : ASAP7 views, one corner a session
# ============================================================================

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM
set corner       [expr {[info exists ::env(CORNER_NAME)] ? $::env(CORNER_NAME) : "SS"}]
set vt_tags      {L R SL}

set_thread_count [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 8}]

# Physical views, for a session that starts from a netlist
proc read_physical_views {} {
  read_lef $::platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt $::vt_tags {
    read_lef $::platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
}

# Timing views
source $platform_dir/liberty_suppressions.tcl
foreach vt $vt_tags {
  foreach {family date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $lib_dir/asap7sc7p5t_${family}_${vt}VT_${corner}_nldm_${date}.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
}

# Cells kept out of repair and wire estimates, once a design is loaded
# The HB delay cells stay barred until hold repair, which frees them with
# unset_dont_use. Clock nets run on M5, whose resistance is well below the
# platform's clock estimate.
proc set_flow_options {} {
  foreach pattern {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*} {
    set cells [get_lib_cells -quiet */$pattern]
    if {[llength $cells]} {
      set_dont_use $cells
    }
  }
  source $::platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
}
