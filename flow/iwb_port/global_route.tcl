# ============================================================================
# global_route.tcl : iwb_port global route on M2 to M5
# ============================================================================

source flow/iwb_port/corners.tcl
source flow/common/checks.tcl
source flow/common/scan.tcl
source flow/iwb_port/settings.tcl
source flow/iwb_port/figures.tcl

read_db $stage_dir/4_shift_hold.odb
set_flow_options
set ::clock_tree_built 1
read_constraints $sdc_file
free_scan_enable scan_en

# Routing resources
# Nothing is routed above M5, where the top runs its own wires across the
# partition. M1 carries only the cells' pins and rails.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment M2-M5 0.25

file mkdir $stage_dir/reports
global_route -congestion_iterations 50 -verbose \
  -congestion_report_file $stage_dir/reports/global_route_congestion.rpt

# Antennas
# The kit's technology LEF carries no antenna rules, so this repairs nothing
# today, and it stays in case a later LEF adds them.
repair_antennas -iterations 5 -ratio_margin 30
check_antennas

estimate_parasitics -global_routing
report_stage_figures "global route" $stage_dir/reports/global_route_figures.rpt
report_checks -path_delay max -corner SS -group_path_count 10 -fields {slew cap fanout} -digits 1 > $stage_dir/reports/global_route_setup.rpt
report_checks -path_delay min -corner FF -group_path_count 5 -digits 1 > $stage_dir/reports/global_route_hold.rpt

write_db $stage_dir/5_global_route.odb
