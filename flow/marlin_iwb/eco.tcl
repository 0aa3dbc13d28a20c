# ============================================================================
# eco.tcl : timing ECO on the routed top, on extracted wires
# ============================================================================

source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/figures.tcl
source flow/common/scan.tcl
read_db $::env(BUILD_DIR)/5_route.odb
set_flow_options
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]
set report_dir $::env(BUILD_DIR)/reports

# Global route of the routed nets
# The resizer and the incremental global route both work from global
# routes, which the routed database does not keep. Without them the
# resizer's first resize stopped the session, so the nets are routed
# globally again with the global route stage's settings, and every change
# from here on is tracked for the incremental route.
set_global_routing_layer_adjustment M2-M4 0.25
set_global_routing_layer_adjustment M5-M7 0.10
global_route -congestion_iterations 20 -allow_congestion
global_route -start_incremental

# Constraints and extracted wires
# The routed wires are extracted as at the final stage, and each corner
# reads the one extraction. Nets that the edits change are estimated from
# placement. The scan enable stays free, so that shift paths keep their
# hold.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
free_scan_enable scan_en
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(BUILD_DIR)/5_route.spef
foreach corner $corners {
  read_spef -corner $corner $::env(BUILD_DIR)/5_route.spef
}
report_stage_figures "routed, before the ECO" $report_dir/eco_before_figures.rpt

# Each net's pins before the edits
proc net_pins { net } {
  set names {}
  foreach iterm [$net getITerms] {
    lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend names [$bterm getName]
  }
  return [lsort $names]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    continue
  }
  dict set pins_before [$net getName] [net_pins $net]
}
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Edits
# Setup first, then hold, each with a small margin over sign-off. Setup
# repair only resizes cells and swaps their threshold voltage: its buffer
# removal and rebuffering build trees from the global routes and stopped
# the session on a net whose route did not reach both pins (RSZ-0074).
# Cells that are not touched stay where they are: they are locked while the
# new and resized cells are legalized.
repair_timing -setup -setup_margin 5 -repair_tns 100 -skip_buffer_removal -skip_buffering -skip_gate_cloning
unset_dont_use [get_lib_cells */HB*]
repair_timing -hold -hold_margin 5

report_stage_figures "ECO, edits on extracted and estimated wires" $report_dir/eco_edit_figures.rpt

set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [$inst getPlacementStatus] == "PLACED" && [dict exists $cells_before $name]
       && [lindex [dict get $cells_before $name] 0] == [[$inst getMaster] getName] } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -global -left 1 -right 1
detailed_placement -max_displacement {400 80}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# Wires of every net whose pins changed are taken off, and the global route
# brings those nets up to date, so that the detailed router has guides for
# them
set changed 0
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    continue
  }
  set name [$net getName]
  set moved 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set before [expr { [dict exists $cells_before [$inst getName]] ? [dict get $cells_before [$inst getName]] : {} }]
    if { $before != [list [[$inst getMaster] getName] [$inst getLocation]] } {
      set moved 1
      break
    }
  }
  if { $moved || ![dict exists $pins_before $name] || [dict get $pins_before $name] != [net_pins $net] } {
    set wire [$net getWire]
    if { $wire != "NULL" } {
      odb::dbWire_destroy $wire
    }
    incr changed
  }
}
utl::info FLW 61 "ECO: $changed nets to route again."
global_route -end_incremental -allow_congestion

detailed_route \
  -output_drc           $report_dir/eco_route_drc.rpt \
  -droute_end_iter      30 \
  -verbose              1

write_db $::env(BUILD_DIR)/5_eco.odb
