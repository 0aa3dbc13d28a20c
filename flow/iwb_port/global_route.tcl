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

# Hold on the routed tree
# Placement estimates put the clock nets as straight wires on M5. Routed,
# the rx_clk nets that cross the partition came out longer and slower, and
# the tree 6 to 14 ps later at FF, so hold inside the partition and on the
# MAC inputs fell short after routing. Hold is therefore repaired again on
# the global route's wires, which read the tree 8 to 9 ps later than
# extraction at FF. The kit's RVT and LVT delay cells stay barred, since
# one HB4xp67_R that repair laid at a MAC pin took 164 ps at SS.
estimate_parasitics -global_routing
read_constraints $sdc_file
free_scan_enable scan_en

# insert_buffer places each new cell through the detailed placer, which
# must be set up in the session first (else SIGFPE).
detailed_placement

# Repaired to 8 ps here, scan paths between FIFO entries came out at 3.3 ps
# at FF after extraction, so the margin is 12 ps. The MAC input paths are
# held out of this repair and get their own chains below to 8 ps, which
# left them 12.5 ps after extraction. Each extra picosecond there costs
# about two and a half of the setup that flat timing leaves them.
set mac_nets {}
foreach path [find_timing_paths -path_delay min -from [get_ports {rx_valid rx_sop rx_eop rx_err rx_empty* rx_data*}] \
                -group_path_count 1000 -endpoint_path_count 1] {
  foreach point [lrange [get_property $path points] 1 end] {
    lappend mac_nets [get_nets -of_objects [get_property $point pin]]
  }
}
set mac_nets [lsort -unique $mac_nets]
set_dont_touch $mac_nets
unset_dont_use [get_lib_cells */HB*_SL]
repair_timing -hold -hold_margin 12
unset_dont_touch $mac_nets

# The repair reroutes the nets that it changes, and the incremental route
# then follows the cells that legalization moves.
global_route -start_incremental
set_placement_padding -global -left 1 -right 1
detailed_placement
check_placement -verbose
global_connect
global_route -end_incremental -congestion_report_file $stage_dir/reports/global_route_incremental.rpt
estimate_parasitics -global_routing

# MAC chains, last, so that no later move shortens them
source flow/iwb_port/mac_hold.tcl
for {set pass 1} {$pass <= 3} {incr pass} {
  global_route -start_incremental
  set added [mac_hold_pass 8.0 ""]
  detailed_placement
  global_connect
  global_route -end_incremental
  estimate_parasitics -global_routing
  if {!$added} {
    break
  }
}
check_placement -verbose

# Slew after the last moves
# Legalizing with padding beside the MAC chains moved an inverter that
# feeds one data bit of all 16 FIFO entries 15 um from its loads, and it
# reached 521 ps of slew at SS against 320 once routed. Slew and load are
# therefore repaired on the global route's wires after every move above.
# Repaired to the limit itself, a select net of about 100 loads behind one
# buffer came out of detailed routing at 324 ps, so the repair keeps 10%.
global_route -start_incremental
estimate_parasitics -global_routing
repair_design -slew_margin 10
detailed_placement
check_placement -verbose
global_connect
global_route -end_incremental
estimate_parasitics -global_routing
report_stage_figures "global route" $stage_dir/reports/global_route_figures.rpt
report_checks -path_delay max -corner SS -group_path_count 10 -fields {slew cap fanout} -digits 1 > $stage_dir/reports/global_route_setup.rpt
report_checks -path_delay min -corner FF -group_path_count 5 -digits 1 > $stage_dir/reports/global_route_hold.rpt

write_db $stage_dir/5_global_route.odb

# MAC interface, both readings
report_mac_readings $stage_dir/reports/global_route_mac.rpt $sdc_file
