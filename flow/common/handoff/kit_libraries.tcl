# ============================================================================
# kit_libraries.tcl : ASAP7 timing views of one corner
# ============================================================================

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM
set corner       $::env(HANDOFF_CORNER)
set seq_lib_dir  [expr { [info exists ::env(SEQ_LIB_DIR)] ? $::env(SEQ_LIB_DIR) : $lib_dir }]

source $platform_dir/liberty_suppressions.tcl
foreach vt {L R SL} {
  foreach {family date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $lib_dir/asap7sc7p5t_${family}_${vt}VT_${corner}_nldm_${date}.lib.gz
  }
  read_liberty $seq_lib_dir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
}
