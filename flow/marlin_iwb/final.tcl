# ============================================================================
# final.tcl : top final database, DEF, netlist and figures
# ============================================================================

source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/figures.tcl
source $::env(FLOW_DIR)/clock.tcl
read_db $::env(BUILD_DIR)/5_fill.odb
set_flow_options

# Database and DEF first
# extract_parasitics drops the router's patches from the session's block,
# so everything that is kept is written before it.
write_db      $::env(BUILD_DIR)/6_final.odb
write_def     $::env(BUILD_DIR)/6_final.def
write_verilog $::env(BUILD_DIR)/6_final.v

# Figures on extracted wires, each corner reading the one extraction
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(BUILD_DIR)/6_final.spef
foreach corner $corners {
  read_spef -corner $corner $::env(BUILD_DIR)/6_final.spef
}
read_sdc $::env(TOP_SDC)

set report_dir $::env(BUILD_DIR)/reports
report_stage_figures "final" $report_dir/final_figures.rpt
report_clock_slew "final"
report_checks -path_delay max -corner SS -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap input_pins fanout} -digits 1 > $report_dir/final_setup.rpt
foreach corner $corners {
  report_checks -path_delay min -corner $corner -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
    -digits 1 > $report_dir/final_hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/final_drv.rpt
