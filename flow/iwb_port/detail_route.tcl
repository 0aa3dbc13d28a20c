# ============================================================================
# detail_route.tcl : iwb_port detailed route on M2 to M5
# ============================================================================

source flow/common/libraries.tcl
source flow/iwb_port/settings.tcl

read_db $stage_dir/5_global_route.odb
set_flow_options
set_routing_layers -signal $signal_layers -clock $clock_layers

# Signal wires stay at or below M5, as set by the routing layers above.
# Cell pins on M1 are reached from M2.
file mkdir $stage_dir/reports
detailed_route \
  -output_drc           $stage_dir/reports/detail_route_drc.rpt \
  -droute_end_iter      64 \
  -verbose              1

write_db $stage_dir/5_route.odb
