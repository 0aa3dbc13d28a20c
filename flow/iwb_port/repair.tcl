# ============================================================================
# repair.tcl : iwb_port setup and hold repair on the built trees
# ============================================================================

source flow/iwb_port/corners.tcl
source flow/common/checks.tcl
source flow/common/scan.tcl
source flow/iwb_port/settings.tcl
source flow/iwb_port/figures.tcl

read_db $stage_dir/4_cts.odb
set_flow_options
set_routing_layers -signal $signal_layers -clock $clock_layers

# Constraints on the propagated trees
# The port budgets count from the mean register arrival, which only exists
# once the tree is built, so the SDC is read with the flag set. The wires
# are estimated first, since the SDC picks the register nearest the mean as
# its reference when it is read.
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints $sdc_file
free_scan_enable scan_en

# Setup, then hold
# Global route takes 20 to 40 ps from the paths of cell_ready to the output
# queue, whose fanout reaches the whole head cell, and no later stage repairs
# setup, so repair keeps 40 ps in hand. The HB delay cells are freed for
# hold alone. Hold inside the partition reads 4 to 6 ps better than in flat
# timing of the whole block, so 5 ps must remain beyond the SDC's
# uncertainty. Legalization and routing took 2 to 3 ps of it, so repair aims
# at 8 ps.
repair_design
repair_timing -setup -setup_margin 40 -repair_tns 100

# MAC input hold delay
# Each MAC input gets its own chain, for the reasons given with the
# procedure. The first pass lays whole HB4xp67_SL cells.
source flow/iwb_port/mac_hold.tcl
for {set pass 1} {$pass <= 5} {incr pass} {
  if {![mac_hold_pass 10.0 [expr {$pass == 1 ? "HB4xp67_ASAP7_75t_SL" : ""}]] && $pass > 1} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
}

unset_dont_use [get_lib_cells */HB*]
repair_timing -hold -hold_margin 8

# Legal placement
set_placement_padding -global -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
file mkdir $stage_dir/reports
report_stage_figures "post-tree repair" $stage_dir/reports/repair_figures.rpt
report_checks -path_delay min -corner FF -group_path_count 5 -digits 1 > $stage_dir/reports/repair_hold.rpt
report_checks -path_delay max -corner SS -group_path_count 10 -fields {slew cap fanout} -digits 1 > $stage_dir/reports/repair_setup.rpt

write_db $stage_dir/4_repair.odb

# MAC interface, both readings
report_mac_readings $stage_dir/reports/repair_mac.rpt $sdc_file
report_checks -path_delay max -corner SS -from [get_ports {rx_valid rx_sop rx_eop rx_err rx_empty* rx_data*}] \
  -fields {slew cap} -digits 1 > $stage_dir/reports/repair_mac_setup.rpt
