# ============================================================================
# iwb_port_shift.sdc : port partition, scan shift mode
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Test clock
# ----------------------------------------------------------------------------

# The tester drives one 100 MHz clock into every clock port while shifting,
# so both ports carry the same clock.
create_clock -name clk_test -period 10000 [get_ports {clk_core rx_clk}]

set_clock_uncertainty -setup 300 [get_clocks clk_test]
set_clock_uncertainty -hold   10 [get_clocks clk_test]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Scan controls
# ----------------------------------------------------------------------------

# Both controls are high for the whole shift, which bypasses the reset
# synchronizers and opens every clock gate
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# Only shift paths are timed. Every scan flop takes its scan input here, so
# its functional data input is not checked.
set_disable_timing -from CLK -to D [get_lib_cells */SDFH*]

# ----------------------------------------------------------------------------
# Drivers, loads and derates
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
set_load 4.0 [all_outputs]

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# ----------------------------------------------------------------------------
# Ports, 30% of the test period
# ----------------------------------------------------------------------------

set outside [at_mean_arrival clk_test]
set inputs  [get_ports {rx_valid rx_sop rx_eop rx_err rx_empty* rx_data* core_rst cell_ready credit_ret cfg_* scan_in*}]
set outputs [all_outputs]

set_input_delay  {*}$outside -max 3000 $inputs
set_input_delay  {*}$outside -min    0 $inputs
set_output_delay {*}$outside -max 3000 $outputs
set_output_delay {*}$outside -min    0 $outputs

# rx_rst_n is asynchronous and only clears the reset synchronizer, which
# scan_mode bypasses. It is bounded to one test period with no hold.
set_max_delay 10000 -ignore_clock_latency -from [get_ports rx_rst_n]
set_false_path -hold -from [get_ports rx_rst_n]
