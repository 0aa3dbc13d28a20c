# ============================================================================
# eco_route.tcl : detailed route after the ECO
# ============================================================================

source $::env(FLOW_DIR)/libraries.tcl
set eco_out [expr { [info exists ::env(ECO_OUT)] ? $::env(ECO_OUT) : "5_eco" }]
read_db $::env(BUILD_DIR)/${eco_out}_shift.odb
set_flow_options
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]

# Every signal wire is routed again from the guides
# The detailed router has no incremental mode. Started on the routed top
# with only the changed nets unrouted, its first pass routed every net again
# over the old wires, with 353,665 violations at a tenth of the die and
# 23 GB. The untouched nets keep the guides of the global route stage, and
# the changed nets carry those of the ECO's incremental global route.
set released 0
foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
    incr released
  }
}
utl::info FLW 74 "ECO: wires of $released nets released for the detailed route."

detailed_route \
  -output_drc           $::env(BUILD_DIR)/reports/${eco_out}_route_drc.rpt \
  -droute_end_iter      30 \
  -verbose              1

write_db $::env(BUILD_DIR)/${eco_out}.odb
