# ============================================================================
# eco_vt_extract.tcl : parasitics of the last route, for the threshold ECO
# ============================================================================

# extract_parasitics drops the router's patches from the session's block
# (record port_eco), and the threshold ECO writes the database that the GDS
# is streamed from, so the extraction runs in a session of its own. The
# via resistances are those of the ECO rounds (eco_parasitics).
source $::env(FLOW_DIR)/libraries.tcl
set eco_in [expr { [info exists ::env(ECO_IN)] ? $::env(ECO_IN) : "5_eco2" }]
read_db $::env(BUILD_DIR)/$eco_in.odb
set tech [ord::get_db_tech]
dict for {name ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [$tech findLayer $name] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
write_spef $::env(BUILD_DIR)/$eco_in.spef
