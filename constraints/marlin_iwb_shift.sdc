# ============================================================================
# marlin_iwb_shift.sdc : top level, scan shift mode
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Test clock
# ----------------------------------------------------------------------------

# The tester drives one 100 MHz clock into every clock port while shifting.
# Each MAC clock port carries it under a name of its own, so that the port's
# pause and data count from that clock, as in func. No top register takes a
# MAC clock, so those ports count from the pin. Under one clock they counted
# from the core tree's mean, about 200 ps after the partition's own rx_clk
# flops at FF, and rx_pause then needed more hold delay than its functional
# budget leaves. The clocks share one edge and are timed against each other
# as one clock.
create_clock -name clk_test -period 10000 [get_ports {clk_core clk_fab}]
set mac_ports {0 1 2 3 4 5 6 7}
foreach p $mac_ports {
    create_clock -name rx${p}_test -period 10000 [get_ports rx${p}_clk]
}

set_clock_uncertainty -setup 300 [all_clocks]
set_clock_uncertainty -hold   10 [all_clocks]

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

# The staging SRAMs have a typical view only
foreach sram {fakeram7_64x256 fakeram7_64x28} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$sram]
    set_timing_derate -late  1.10 -cell_delay [get_lib_cells */$sram]
}

# ----------------------------------------------------------------------------
# Ports, 30% of the test period
# ----------------------------------------------------------------------------

# A MAC port's data, its pause and the scan ports of its partition's nine
# rx_clk chains (scan_in and scan_out 16p to 16p + 8) count from its own
# test clock, since only that port's rx_clk flops launch or take them.
set rx_scan_names {}
foreach p $mac_ports {
    set outside   [at_mean_arrival rx${p}_test]
    set scan_names {}
    for {set k 0} {$k < 9} {incr k} {
        lappend scan_names "scan_in\[[expr {16 * $p + $k}]\]" "scan_out\[[expr {16 * $p + $k}]\]"
    }
    lappend rx_scan_names {*}$scan_names

    set inputs  [get_ports "rx${p}_valid rx${p}_sop rx${p}_eop rx${p}_err rx${p}_empty* rx${p}_data*"]
    set outputs [get_ports rx${p}_pause]
    foreach port [concat [all_inputs] [all_outputs]] {
        if {[get_full_name $port] in $scan_names} {
            if {[get_property $port direction] eq "input"} {
                lappend inputs $port
            } else {
                lappend outputs $port
            }
        }
    }

    set_input_delay  {*}$outside -max 3000 $inputs
    set_input_delay  {*}$outside -min    0 $inputs
    set_output_delay {*}$outside -max 3000 $outputs
    set_output_delay {*}$outside -min    0 $outputs
}

set outside [at_mean_arrival clk_test]
set inputs  {}
foreach port [get_ports {fp*_valid fp*_row* fp_phase
                         ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst*
                         ahb_hprot* ahb_hmastlock ahb_hwdata* ahb_hready scan_in*}] {
    if {[get_full_name $port] ni $rx_scan_names} {
        lappend inputs $port
    }
}
set outputs {}
foreach port [all_outputs] {
    set name [get_full_name $port]
    if {![string match rx*_pause $name] && $name ni $rx_scan_names} {
        lappend outputs $port
    }
}

set_input_delay  {*}$outside -max 3000 $inputs
set_input_delay  {*}$outside -min    0 $inputs
set_output_delay {*}$outside -max 3000 $outputs
set_output_delay {*}$outside -min    0 $outputs

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# The reset ports are asynchronous and only clear their synchronizers, which
# scan_mode bypasses. Each is bounded to one test period with no hold check.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {rst_core_n rst_fab_n rx*_rst_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_fab_n rx*_rst_n}]
