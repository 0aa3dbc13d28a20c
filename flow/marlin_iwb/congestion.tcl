# ============================================================================
# congestion.tcl : global routing estimate of the placed top
# ============================================================================

source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(BUILD_DIR)/3_2_place_dp.odb
file mkdir $::env(BUILD_DIR)/reports

# The top routes M2 to M7, crossing the partitions on M6 and M7 only. A few
# rip-up rounds are enough to show where the overflow stays.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -allow_congestion -congestion_iterations 5 -verbose \
  -congestion_report_file $::env(BUILD_DIR)/reports/place_congestion.rpt
