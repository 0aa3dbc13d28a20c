# ============================================================================
# iwb_port_func.sdc : port partition, functional mode
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk_core -period  853.33 [get_ports clk_core]
create_clock -name rx_clk   -period 1279.87 [get_ports rx_clk]

set_clock_uncertainty -setup 25.6 [get_clocks clk_core]
set_clock_uncertainty -setup 38.4 [get_clocks rx_clk]
set_clock_uncertainty -hold  10.0 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Scan controls
# ----------------------------------------------------------------------------

# The tester drives both controls low in functional operation, which keeps
# the scan muxes on their functional inputs and the reset synchronizers live
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Drivers, loads and derates
# ----------------------------------------------------------------------------

set clock_ports [get_ports {clk_core rx_clk}]
set data_inputs [all_inputs -no_clocks]

# Timing views are written without a driver on the clock ports, since
# write_timing_model would add its delay to every arc of the view.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R $data_inputs
if {!([info exists ::writing_views] && $::writing_views)} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R $clock_ports
}
set_load 4.0 [all_outputs]

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# ----------------------------------------------------------------------------
# MAC interface, rx_clk
# ----------------------------------------------------------------------------

set rx_outside [at_mean_arrival rx_clk]
set mac_inputs [get_ports {rx_valid rx_sop rx_eop rx_err rx_empty* rx_data*}]

# The MAC inputs are read two ways, and a layout must meet both. By
# default they count from the rx_clk edge at the partition's pin, as the
# top's sign-off sees them, since no register of the top takes rx_clk. The
# top adds one port buffer and the channel (64 ps at most) to the
# specification's 576 ps, and its clock buffer can put the pin's edge up
# to 20 ps behind the data, so the inputs may change 20 ps before it.
#
# The flow then sets mac_reading to "mean" and reads the file again. That
# is flat timing's reading: 576 ps from the mean arrival of every rx_clk
# register, plus the top's port buffer and channel. On the routed top
# these take 62 ps at SS into the inputs and bring an edge of up to 69 ps,
# which slows the first cell inside by another 16 ps, so the inputs get
# 80 ps.
#
# OpenSTA keeps one delay for each clock edge at a port, so the two
# readings can't stand in one file. rx_pause counts from the mean arrival
# in both, with the 64 ps of the top's buffer and channel, which is the
# budget that sign-off holds it to.
if {[info exists ::mac_reading] && $::mac_reading eq "mean"} {
    set_input_delay  {*}$rx_outside -max 656 $mac_inputs
    set_input_delay  {*}$rx_outside -min   0 $mac_inputs
} else {
    set_input_delay  -clock rx_clk -max 640 $mac_inputs
    set_input_delay  -clock rx_clk -min -20 $mac_inputs
}
set_output_delay {*}$rx_outside -max 640 [get_ports rx_pause]
set_output_delay {*}$rx_outside -min   0 [get_ports rx_pause]

# rx_rst_n is asserted asynchronously and released through the partition's
# own reset synchronizer, so it is bounded to one rx_clk period with no hold.
set_max_delay 1279.87 -ignore_clock_latency -from [get_ports rx_rst_n]
set_false_path -hold -from [get_ports rx_rst_n]

# ----------------------------------------------------------------------------
# Top interface, clk_core
# ----------------------------------------------------------------------------

set core_outside [at_mean_arrival clk_core]
set top_inputs   [get_ports {core_rst credit_ret cfg_*}]
set top_outputs  [get_ports {cell_valid cell_last cell_data* cell_hdr* evt_*}]

set_input_delay  {*}$core_outside -max 341 $top_inputs
set_input_delay  {*}$core_outside -min   0 $top_inputs

# cell_ready comes from the staging unit's register beside the cell pins and
# steers the whole head cell inside, so it keeps 30% of the period outside.
set_input_delay  {*}$core_outside -max 256 [get_ports cell_ready]
set_input_delay  {*}$core_outside -min   0 [get_ports cell_ready]

set_output_delay {*}$core_outside -max 427 $top_outputs
set_output_delay {*}$core_outside -min   0 $top_outputs

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

set_output_delay {*}$core_outside -max 384 [get_ports scan_out*]
set_output_delay {*}$core_outside -min   0 [get_ports scan_out*]
set_output_delay {*}$rx_outside   -max 384 [get_ports scan_out*] -add_delay
set_output_delay {*}$rx_outside   -min   0 [get_ports scan_out*] -add_delay

# With scan_en low no flop takes its scan input, and the chain outputs are
# observed only while shifting, so neither scan port is timed here. Chains
# of both domains end at the outputs, which carry both clocks and 30% of the
# longer period as in shift. The inputs carry no clock and are only bounded
# to one core period, so that no path from them is left without a limit.
set_max_delay 853.33 -ignore_clock_latency -from [get_ports scan_in*]
set_false_path -hold -from [get_ports scan_in*]
set_false_path -to   [get_ports scan_out*]

# ----------------------------------------------------------------------------
# Crossings between rx_clk and clk_core
# ----------------------------------------------------------------------------

# The two clocks are asynchronous. Their paths are the FIFO's Gray pointers
# and drop count, the clear request, hold and acknowledge, the enable and the
# credit-low flag, each through iwb_sync, and the FIFO words that the core
# side reads once the synchronized write pointer covers them. Each path is bounded to one core
# period, the shorter clock, so that the bits of a pointer land within one
# cycle of either side, and none has a hold check.
set_max_delay 853.33 -ignore_clock_latency -from [get_clocks rx_clk]   -to [get_clocks clk_core]
set_max_delay 853.33 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks rx_clk]
set_false_path -hold -from [get_clocks rx_clk]   -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks rx_clk]
