# ============================================================================
# fill.tcl : iwb_port filler cells in every free site
# ============================================================================

source flow/common/libraries.tcl
source flow/iwb_port/settings.tcl

read_db $stage_dir/5_eco.odb

# The database is the ECO stage's, routed again with its hold buffers.
# Fillers carry only the M1 rails, which the grid already draws, so they go
# in after routing without new wires. The sign-off deck wants every row
# filled, and the taps stay where they are. Each gap takes fillers of its
# neighbours' threshold implant, so every flavour is offered.
set fillers {}
foreach vt {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_placement -verbose

write_db $stage_dir/5_fill.odb
