# ============================================================================
# detail_route.tcl : top detailed route on M1 to M7
# ============================================================================

source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(BUILD_DIR)/5_global_route.odb
set_flow_options
set_routing_layers -signal M2-M7 -clock M4-M7

# Signal wires stay on M2 to M7, as set by the routing layers above.
# Cell pins on M1 are reached from M2.
detailed_route \
  -output_drc           $::env(BUILD_DIR)/reports/detail_route_drc.rpt \
  -droute_end_iter      30 \
  -verbose              1

write_db $::env(BUILD_DIR)/5_route.odb
