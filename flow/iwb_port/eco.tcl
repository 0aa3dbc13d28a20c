# ============================================================================
# eco.tcl : iwb_port shift hold from the routed partition's extraction
# ============================================================================

# Clock gates that pass the clock in shift, as in the shift hold stage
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
source flow/marlin_iwb/eco_procs.tcl

read_db $stage_dir/5_global_route.odb
set_flow_options
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set report_dir $stage_dir/reports
file mkdir $report_dir

# Why a stage on the routed partition
# The shift hold stage repairs on global routes with a 12 ps margin. On
# commit a01d444 the gated rx_clk branches of the FIFO entries came out
# about 21 ps later once routed, and sign-off read shift hold at -9.3 ps
# at FF on 5 endpoints (scan_in[8] to fifo.entry[4].stored[60]/SI, and
# fifo.enable_core to a synchronizer's first stage). A 30 ps margin on the
# global routes put 4,123 chain links inside it and the repair gave up
# (record port_shift4). Here the wires are the router's, extracted, so the
# repair sees only the paths that miss, and the trees are not touched.
#
# The edits go into the global-routed database, and the partition is then
# routed again from its guides as the detailed route stage does. Edited on
# the routed database, the router stopped each time with DRT-1231 on the SI
# pin of an untouched FIFO flop, also with that net's wires released, and
# routing every wire again there left 10 violations (clock nets against
# the rails on M1 and M2) that 64 iterations did not clear (record
# port_eco). The nets that the repair leaves alone keep their guides, and
# so come out of the router as before.
#
# extract_parasitics drops the router's patches from the session's block,
# so the routed partition is extracted in a session of its own
# (eco_extract.tcl) and read here; every net that the repair leaves alone
# has the same name and pins in both databases.
global_route -start_incremental
estimate_parasitics -placement
foreach corner $corners {
  read_spef -corner $corner $stage_dir/5_route.spef
}
set ::clock_tree_built 1
read_constraints constraints/iwb_port_shift.sdc

proc eco_port_hold { label } {
  foreach corner $::corners {
    puts [format "%s shift hold WNS at %s: %.1f ps" $label $corner [worst_slack -min -corner $corner]]
  }
  puts [format "%s shift setup WNS at SS: %.1f ps" $label [worst_slack -max -corner SS]]
}
eco_port_hold "ECO, before"
report_checks -path_delay min -corner FF -group_path_count 10 -endpoint_path_count 1 -digits 1 \
  > $report_dir/eco_shift_hold_before.rpt
lassign [eco_snapshot $block] cells_before nets_before

# Hold in shift, to the margin that a partition keeps for flat timing
# Flat hold inside a block reads 4 to 6 ps worse than the block alone
# (design review, C10), and on commit a01d444 this session read the worst
# path at -6.4 ps at FF where sign-off read -9.3 ps, so the margin is 10 ps
# on the extracted wires.
# insert_buffer places each new cell through the detailed placer, which
# must be set up in the session first.
detailed_placement

# Slew and load on the routed extraction
# Slew read on the global route's wires came out of detailed routing up
# to 70 ps higher (390.6 ps against the 320 ps limit on one net), so it is
# repaired here on the routed wires, ahead of hold. The router's second
# pass moves wires again, and one net repaired to the limit read 327.4 ps
# after it, so the repair keeps 10%.
repair_design -slew_margin 10

unset_dont_use [get_lib_cells */HB*_SL]
repair_timing -hold -hold_margin 10
eco_port_hold "ECO, after"

# Smaller cells from the area stage (eco_area.tcl), judged there in the
# functional mode. Each is judged here in shift mode as well, and goes back
# to its former master where the hold slack through its output would fall
# below the same 10 ps.
proc output_hold { inst } {
  set worst 1e6
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      set slack [get_property [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] slack_min]
      if { $slack ne "" && $slack ne "INF" && $slack < $worst } {
        set worst $slack
      }
    }
  }
  return $worst
}

set area_kept 0
set area_back 0
set swap_file [open $stage_dir/5_area_swaps.txt r]
foreach line [split [string trim [read $swap_file]] "\n"] {
  lassign $line name before after
  set inst [$block findInst $name]
  if { $inst eq "NULL" } {
    error "area ECO: $name not found"
  }
  $inst swapMaster [[ord::get_db] findMaster $after]
  set slack [output_hold $inst]
  if { $slack < 10.0 } {
    $inst swapMaster [[ord::get_db] findMaster $before]
    incr area_back
  } else {
    incr area_kept
  }
}
close $swap_file
utl::info FLW 106 "Area ECO in shift mode: $area_kept swaps kept, $area_back taken back."
eco_port_hold "ECO, area swaps"

# Legal placement of the new buffers alone, then their guides
eco_legalize $block $cells_before
global_route -end_incremental

# Detailed route from the guides, as in the detailed route stage
detailed_route \
  -output_drc           $report_dir/eco_route_drc.rpt \
  -droute_end_iter      64 \
  -verbose              1

write_db $stage_dir/5_eco.odb

# Figures on the rerouted wires
read_extracted_parasitics $stage_dir/5_eco.spef
read_constraints constraints/iwb_port_shift.sdc
eco_port_hold "ECO, rerouted"
report_checks -path_delay min -corner FF -group_path_count 10 -endpoint_path_count 1 -digits 1 \
  > $report_dir/eco_shift_hold.rpt
