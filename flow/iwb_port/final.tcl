# ============================================================================
# final.tcl : iwb_port final database, DEF, netlist and figures
# ============================================================================

source flow/iwb_port/corners.tcl
source flow/common/checks.tcl
source flow/iwb_port/settings.tcl
source flow/iwb_port/figures.tcl

read_db $stage_dir/5_fill.odb
set_flow_options
set block [ord::get_db_block]
check_supplies $block

# Database and DEF first
# extract_parasitics drops the router's patches from the session's block,
# so everything that is kept is written before it.
write_db      $stage_dir/6_final.odb
write_def     $stage_dir/6_final.def
write_verilog $stage_dir/6_final.v

# Figures on extracted wires, with the SDC as sign-off reads it
# The wires come first, so that the SDC's reference register is chosen on
# the extracted tree.
read_extracted_parasitics $stage_dir/6_final.spef
set ::clock_tree_built 1
read_constraints $sdc_file

set report_dir $stage_dir/reports
file mkdir $report_dir
report_stage_figures "final" $report_dir/final_figures.rpt
report_checks -path_delay max -corner SS -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap input_pins fanout} -digits 1 > $report_dir/final_setup.rpt
foreach corner $corners {
  report_checks -path_delay min -corner $corner -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
    -digits 1 > $report_dir/final_hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/final_drv.rpt
report_clock_skew -digits 1 > $report_dir/final_skew.rpt

# MAC interface, both readings
report_mac_readings $report_dir/final_mac.rpt $sdc_file
report_checks -path_delay max -corner SS -from [get_ports {rx_valid rx_sop rx_eop rx_err rx_empty* rx_data*}] \
  -fields {slew cap} -digits 1 > $report_dir/final_mac_setup.rpt
