# ============================================================================
# corners.tcl : ASAP7 views at SS, TT and FF together
# ============================================================================

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM
set corners      {SS TT FF}
set vt_tags      {L R SL}

set_thread_count [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 8}]

# Sequential views
# A session may name its own folder of sequential views before sourcing
# this file.
if {![info exists seq_lib_dir]} {
  set seq_lib_dir $lib_dir
}

# Timing views, one set a corner
# Setup is read at SS, hold at all three. The corners must exist before the
# first Liberty file is read.
define_corners {*}$corners
source $platform_dir/liberty_suppressions.tcl
foreach corner $corners {
  foreach vt $vt_tags {
    foreach {family date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_${family}_${vt}VT_${corner}_nldm_${date}.lib.gz
    }
    read_liberty -corner $corner $seq_lib_dir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
  }
}

# Cells kept out of repair and wire estimates
# The same list as a single-corner session. HB delay cells are freed only
# for hold repair.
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

# Parasitics from the router's wires, the same for every corner
# ASAP7 has one set of extraction rules, and each corner reads the result
# on its own, so that the fast corner's hold sees the extracted wires too.
proc read_extracted_parasitics {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $spef
  foreach corner $::corners {
    read_spef -corner $corner $spef
  }
}
