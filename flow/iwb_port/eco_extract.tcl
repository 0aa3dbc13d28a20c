# ============================================================================
# eco_extract.tcl : iwb_port parasitics of the routed partition for the ECO
# ============================================================================

# extract_parasitics drops the router's patches from the session's block,
# so the ECO reads this extraction in a session of its own.
source flow/common/libraries.tcl
source flow/iwb_port/settings.tcl

read_db $stage_dir/5_route.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $stage_dir/5_route.spef
