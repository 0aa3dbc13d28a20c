# ============================================================================
# shift_hold.tcl : top hold repair in scan shift
# ============================================================================

# Clock gates that pass the clock in shift
# The kit gives the clock gate's CLK to GCLK arc a condition on ENA and SE,
# and with SE held at 1 OpenSTA then passes no edge, which leaves the write
# buses' gated registers unclocked in shift. The session reads run-time
# copies of the sequential views without that condition, as sign-off does.
set seq_lib_dir $::env(BUILD_DIR)/liberty
file mkdir $seq_lib_dir
foreach source [glob $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_*VT_*_nldm_220123.lib] {
  set input  [open $source r]
  set view   [read $input]
  close $input
  set output [open $seq_lib_dir/[file tail $source] w]
  puts -nonewline $output [string map {{when : "(ENA) + (!ENA * SE)";} {}} $view]
  close $output
}
set ::env(SEQ_LIB_DIR) $seq_lib_dir

source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(BUILD_DIR)/4_repair.odb
set_flow_options
set_routing_layers -signal M2-M7 -clock M4-M7

# Shift constraints on the propagated trees
# In shift one test clock drives every clock port. The MAC clocks reach
# their partitions through one buffer, while clk_core runs through the top's
# tree, so a partition's rx_pause, launched on its rx_clk tree, reaches the
# port before the registers that set the ports' reference, and the top's
# short scan hops between neighbouring flops see little skew margin. These
# are shift paths only, so hold buffers on them cost no functional timing.
# The wires are estimated before the SDC is read, since the port delays
# count from the register nearest the mean arrival.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC)

unset_dont_use [get_lib_cells */HB*]
repair_timing -hold -hold_margin 8

# Legal placement
set_placement_padding -global -left 1 -right 1
detailed_placement -max_displacement {2000 400}
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
foreach corner $corners {
  puts [format "shift hold WNS at %s: %.1f ps" $corner [worst_slack -min -corner $corner]]
}
report_checks -path_delay min -corner FF -group_path_count 5 -digits 1 > $::env(BUILD_DIR)/reports/shift_hold.rpt

write_db $::env(BUILD_DIR)/4_shift_hold.odb
