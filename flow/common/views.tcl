# ============================================================================
# views.tcl : abstract LEF and timing model, one corner
# ============================================================================

source flow/common/libraries.tcl

set design   $::env(VIEW_DESIGN)
set view_dir $::env(VIEW_DIR)
read_db $::env(VIEW_DB)
set_flow_options
file mkdir $view_dir

# Constraints without a driving cell on the clock ports
# write_timing_model counts a clock port's driving cell into every arc, and
# the SDC leaves that cell out while views are written.
set ::writing_views 1
read_sdc $::env(VIEW_SDC)

# The level above applies its own OCV to the model's arcs
unset_timing_derate
estimate_parasitics -placement

write_timing_model -library_name ${design}_$corner $view_dir/${design}_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
}
