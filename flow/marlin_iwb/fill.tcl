# ============================================================================
# fill.tcl : top filler cells in every free site
# ============================================================================

source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(BUILD_DIR)/5_eco_vt.odb

# Fillers carry only the M1 rails, which the grid already draws, so they go
# in after routing without new wires. Each gap takes fillers of its
# neighbours' threshold implant, so every flavour is offered.
set fillers {}
foreach vt {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_placement -verbose

write_db $::env(BUILD_DIR)/5_fill.odb
