# ============================================================================
# shift_hold.tcl : iwb_port hold repair in scan shift
# ============================================================================

# Clock gates that pass the clock in shift
# The kit gives the clock gate's CLK to GCLK arc a condition on ENA and SE,
# and with SE held at 1 OpenSTA then passes no edge, which leaves every
# gated FIFO register unclocked in shift. The session reads run-time copies
# of the sequential views without that condition, as sign-off does.
set seq_lib_dir build/iwb_port/liberty
file mkdir $seq_lib_dir
foreach source [glob $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_*VT_*_nldm_220123.lib] {
  set input  [open $source r]
  set view   [read $input]
  close $input
  set output [open $seq_lib_dir/[file tail $source] w]
  puts -nonewline $output [string map {{when : "(ENA) + (!ENA * SE)";} {}} $view]
  close $output
}

source flow/iwb_port/corners.tcl
source flow/common/checks.tcl
source flow/iwb_port/settings.tcl
source flow/iwb_port/figures.tcl

read_db $stage_dir/4_repair.odb
set_flow_options
set_routing_layers -signal $signal_layers -clock $clock_layers

# Shift constraints on the propagated trees
# In shift one test clock drives both trees, and the rx_clk tree, with its
# clock gates, ends about 65 ps after the clk_core tree at SS. The chain
# heads on rx_clk then see scan_in too early, as do the synchronizers'
# first stages, whose functional crossings carry no hold check. Both are
# shift paths only, so hold buffers on them cost no functional timing.
# The input delays count from the register nearest the mean of both trees,
# chosen when the SDC is read, so the wires are estimated before it.
#
# Repaired on placement estimates, the synchronizers' first stages on
# rx_clk missed hold by up to 15.6 ps at FF after routing, since the
# routed rx_clk branches came out later than estimated. The wires are
# therefore those of a global route, made with the global route stage's
# settings, which that stage makes afresh. The margin is the functional
# repair's on routed wires.
set_global_routing_layer_adjustment M2-M5 0.25
global_route -congestion_iterations 50
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_constraints constraints/iwb_port_shift.sdc

unset_dont_use [get_lib_cells */HB*_SL]
repair_timing -hold -hold_margin 12

# Legal placement
global_route -start_incremental
set_placement_padding -global -left 1 -right 1
detailed_placement
check_placement -verbose
global_connect
global_route -end_incremental

estimate_parasitics -global_routing
file mkdir $stage_dir/reports
foreach corner $corners {
  puts [format "shift hold WNS at %s: %.1f ps" $corner [worst_slack -min -corner $corner]]
}
report_checks -path_delay min -corner FF -group_path_count 5 -digits 1 > $stage_dir/reports/shift_hold.rpt

write_db $stage_dir/4_shift_hold.odb
