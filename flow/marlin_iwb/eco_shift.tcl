# ============================================================================
# eco_shift.tcl : scan-shift hold ECO on the routed top
# ============================================================================

# Clock gates that pass the clock in shift, as in the shift hold stage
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
source $::env(FLOW_DIR)/figures.tcl
source $::env(FLOW_DIR)/eco_procs.tcl
set eco_out [expr { [info exists ::env(ECO_OUT)] ? $::env(ECO_OUT) : "5_eco" }]
read_db $::env(BUILD_DIR)/${eco_out}_func.odb
set_flow_options
set block [ord::get_db_block]
set report_dir $::env(BUILD_DIR)/reports

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M4 0.25
set_global_routing_layer_adjustment M5-M7 0.10
global_route -start_incremental

# Shift constraints on extracted wires
# Nets that the functional ECO changed have no wires yet and keep their
# global-route estimate.
set ::clock_tree_built 1
set ::eco_sdc $::env(SHIFT_SDC)
read_sdc $::eco_sdc
eco_parasitics $::env(BUILD_DIR)/${eco_out}_func.spef $corners
eco_hold_figures "shift, before"
lassign [eco_snapshot $block] cells_before nets_before

# Hold in shift
# Chiefly the partitions' rx_pause outputs, launched on their MAC clock
# trees, which one test clock reaches ahead of the top's registers.
unset_dont_use [get_lib_cells */HB*]
repair_timing -hold -hold_margin 10
eco_hold_figures "shift, after"

eco_legalize $block $cells_before
set released [eco_release_wires $block $cells_before $nets_before {}]
utl::info FLW 73 "ECO: wires of $released nets released in shift."
global_route -end_incremental -allow_congestion

write_db $::env(BUILD_DIR)/${eco_out}_shift.odb
