# ============================================================================
# global_route.tcl : top global route on M2 to M7
# ============================================================================

source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/figures.tcl
source flow/common/scan.tcl
read_db $::env(BUILD_DIR)/4_shift_hold.odb
set_flow_options
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
free_scan_enable scan_en

# Routing resources
# The top's wires cross the partitions and SRAMs on M5 to M7. M1 carries
# only the cells' pins and rails. Each rip-up round takes nearly a minute
# here, so the sparse upper layers are derated less than M2 to M4, where
# the pins are, and the route stops after 20 rounds with what is left.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M4 0.25
set_global_routing_layer_adjustment M5-M7 0.10

global_route -congestion_iterations 20 -allow_congestion -verbose \
  -congestion_report_file $::env(BUILD_DIR)/reports/global_route_congestion.rpt

# Setup repair on the routes
# On placement estimates every path met setup after the tree, but on the
# global routes the bus selects' long wires, from the SRAM groups of the
# south row to the bus registers, missed by up to 180 ps, with slews of
# 300 ps where a small driver met a detour. Slew and setup are repaired on
# the routes here, and the changed nets are routed again. Hold is left as
# the post-tree repair made it, since these estimates put the register tree
# about 50 ps later than extraction does.
estimate_parasitics -global_routing
report_stage_figures "global route, before repair" $::env(BUILD_DIR)/reports/global_route_before_figures.rpt
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0 -repair_tns 100
set_placement_padding -global -left 1 -right 1
detailed_placement -max_displacement {400 80}
check_placement -verbose
global_route -end_incremental -allow_congestion

estimate_parasitics -global_routing
report_stage_figures "global route" $::env(BUILD_DIR)/reports/global_route_figures.rpt
report_checks -path_delay max -corner SS -group_path_count 10 -fields {slew cap fanout} -digits 1 > $::env(BUILD_DIR)/reports/global_route_setup.rpt
report_checks -path_delay min -corner FF -group_path_count 10 -digits 1 > $::env(BUILD_DIR)/reports/global_route_hold.rpt
write_db $::env(BUILD_DIR)/5_global_route.odb
