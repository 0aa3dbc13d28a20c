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

# Input slew limit
# write_timing_model gives the partition's input pins no max_transition, so
# a level above, its sign-off included, judges no slew at them: on the top's
# fifth build four scan input nets reached u_port4's pins with 507 to 724 ps
# at SS, and nothing failed. Each input pin gets the limit of the kit's cells
# that the port buffers present there (320 ps, the libraries'
# default_max_transition).
set view_file $view_dir/${design}_$corner.lib
set channel [open $view_file r]
set view [read $channel]
close $channel
set limited [regsub -all {(\n(\s*)direction : input;)} $view "\\1\n\\2max_transition : 320;" view]
if { $limited == 0 } {
  error "views: no input pin found in $view_file"
}
set channel [open $view_file w]
puts -nonewline $channel $view
close $channel
utl::info FLW 107 "Views: max_transition 320 ps on $limited input pins and buses of $view_file."

# Views that don't depend on the corner, from the slow session
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
  write_verilog $view_dir/$design.v
}
