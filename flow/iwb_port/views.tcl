# ============================================================================
# views.tcl : iwb_port hand-off views for one corner
# ============================================================================

source flow/common/libraries.tcl
source flow/iwb_port/settings.tcl

set view_dir     $stage_dir/views
set source_stage 6_final
if {[info exists ::env(VIEW_DIR)]} {
  set view_dir $::env(VIEW_DIR)
}
if {[info exists ::env(VIEW_SOURCE)]} {
  set source_stage $::env(VIEW_SOURCE)
}
file mkdir $view_dir
read_db $stage_dir/$source_stage.odb
set_flow_options

# Constraints without a driving cell on the clock ports
# write_timing_model adds a clock port's driving cell to every arc, which
# would hide hold at the top, so the SDC leaves it out while views are
# written. The top applies its own OCV to the model's arcs.
set ::writing_views    1
set ::clock_tree_built 1
read_sdc $sdc_file
unset_timing_derate

# Parasitics from the router's wires
# Views of the placed database serve only the top's early constraint
# checks in CI, so placement estimates stand in for the wires there.
if {$source_stage eq "6_final"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $view_dir/${design}_$corner.spef
  read_spef  $view_dir/${design}_$corner.spef
} else {
  estimate_parasitics -placement
}

write_timing_model -library_name ${design}_$corner $view_dir/${design}_$corner.lib

# Views that don't depend on the corner, from the slow session
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
  write_verilog $view_dir/$design.v
}
