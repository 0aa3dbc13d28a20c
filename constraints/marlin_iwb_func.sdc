# ============================================================================
# marlin_iwb_func.sdc : top level, functional mode
# ============================================================================

source /opt/signoff/sdc.tcl

set mac_ports {0 1 2 3 4 5 6 7}

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk_core -period 853.33 [get_ports clk_core]

# The PLL delivers clk_fab at a quarter of clk_core with rising edges aligned
# at the pins. Paths between the two take one core period each way from the
# default edge relation, so they need no multicycle path.
create_generated_clock -name clk_fab -source [get_ports clk_core] -divide_by 4 [get_ports clk_fab]

foreach p $mac_ports {
    create_clock -name rx${p}_clk -period 1279.87 [get_ports rx${p}_clk]
}

set_clock_uncertainty -setup  25.6 [get_clocks clk_core]
set_clock_uncertainty -setup 102.4 [get_clocks clk_fab]
set_clock_uncertainty -setup  38.4 [get_clocks rx*_clk]
set_clock_uncertainty -hold   10.0 [all_clocks]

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

set clock_ports [get_ports {clk_core clk_fab rx*_clk}]

# Timing views are written without a driver on the clock ports, since
# write_timing_model would add its delay to every arc of the view.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs -no_clocks]
if {!([info exists ::writing_views] && $::writing_views)} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R $clock_ports
}
set_load 4.0 [all_outputs]

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The staging SRAMs have a typical view only
foreach sram {fakeram7_64x256 fakeram7_64x28} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$sram]
    set_timing_derate -late  1.10 -cell_delay [get_lib_cells */$sram]
}

# ----------------------------------------------------------------------------
# MAC interfaces, rx{p}_clk
# ----------------------------------------------------------------------------

foreach p $mac_ports {
    set outside [at_mean_arrival rx${p}_clk]
    set inputs  [get_ports "rx${p}_valid rx${p}_sop rx${p}_eop rx${p}_err rx${p}_empty* rx${p}_data*"]

    set_input_delay  {*}$outside -max 576 $inputs
    set_input_delay  {*}$outside -min   0 $inputs
    set_output_delay {*}$outside -max 576 [get_ports rx${p}_pause]
    set_output_delay {*}$outside -min   0 [get_ports rx${p}_pause]
}

# ----------------------------------------------------------------------------
# Write buses and free pointers, clk_core
# ----------------------------------------------------------------------------

set outside [at_mean_arrival clk_core]
set pointer_inputs [get_ports {fp0_valid fp0_row* fp1_valid fp1_row* fp_phase}]

set_output_delay {*}$outside -max 427 [get_ports wb*]
set_output_delay {*}$outside -min   0 [get_ports wb*]
set_input_delay  {*}$outside -max 341 $pointer_inputs
set_input_delay  {*}$outside -min   0 $pointer_inputs
set_output_delay {*}$outside -max 341 [get_ports {fp0_used fp1_used}]
set_output_delay {*}$outside -min   0 [get_ports {fp0_used fp1_used}]

# ----------------------------------------------------------------------------
# AHB-Lite, clk_fab
# ----------------------------------------------------------------------------

set outside [at_mean_arrival clk_fab]
set ahb_inputs  [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hmastlock ahb_hwdata* ahb_hready}]
set ahb_outputs [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp}]

set_input_delay  {*}$outside -max 1700 $ahb_inputs
set_input_delay  {*}$outside -min    0 $ahb_inputs
set_output_delay {*}$outside -max 1700 $ahb_outputs
set_output_delay {*}$outside -min    0 $ahb_outputs

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# Each reset port is asserted asynchronously and released through its own
# domain's synchronizer, so it is bounded to one period of that domain with
# no hold check.
set_max_delay  853.33 -ignore_clock_latency -from [get_ports rst_core_n]
set_max_delay 3413.33 -ignore_clock_latency -from [get_ports rst_fab_n]
set_max_delay 1279.87 -ignore_clock_latency -from [get_ports rx*_rst_n]
set_false_path -hold -from [get_ports {rst_core_n rst_fab_n rx*_rst_n}]

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

set outside [at_mean_arrival clk_core]
set_output_delay {*}$outside -max 256 [get_ports scan_out*]
set_output_delay {*}$outside -min   0 [get_ports scan_out*]

# With scan_en low no flop takes its scan input, and the chain outputs are
# observed only while shifting, so neither scan port is timed here. The
# outputs keep 30% of the core period as in shift. The inputs feed chains of
# every domain in the partitions, so they carry no clock and are only
# bounded to one core period, so that no path from them is left without a
# limit.
set_max_delay 853.33 -ignore_clock_latency -from [get_ports scan_in*]
set_false_path -hold -from [get_ports scan_in*]
set_false_path -to   [get_ports scan_out*]

# ----------------------------------------------------------------------------
# Crossings inside the partitions, flat timing only
# ----------------------------------------------------------------------------

# Sign-off times each partition by its own view, where these paths do not
# appear. Read flat, each port's rx clock meets clk_core in its partition's
# FIFO and synchronizers, bounded to one core period with no hold check as
# in the partition's own constraints.
if {[info exists ::flat_hierarchy] && $::flat_hierarchy} {
    foreach p $mac_ports {
        set_max_delay 853.33 -ignore_clock_latency -from [get_clocks rx${p}_clk] -to [get_clocks clk_core]
        set_max_delay 853.33 -ignore_clock_latency -from [get_clocks clk_core]   -to [get_clocks rx${p}_clk]
        set_false_path -hold -from [get_clocks rx${p}_clk] -to [get_clocks clk_core]
        set_false_path -hold -from [get_clocks clk_core]   -to [get_clocks rx${p}_clk]
    }
}
