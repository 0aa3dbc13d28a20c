# ============================================================================
# asap7.mk : synthesis settings shared by both levels
# ============================================================================

# Platform and corner
export PLATFORM               = asap7
export CORNER                 = WC
export ASAP7_USE_VT           = LVT RVT SLVT
export SYNTH_HDL_FRONTEND     = slang

# Mapping
# The stock adder map (FAx1, HAxp5) gives slow carry chains at this clock,
# so adders are mapped by the final ABC run with the rest of the logic, and
# yosys' own early ABC pass is skipped.
export ADDER_MAP_FILE         =
export SYNTH_ARGS             = -noabc
export ABC_AREA               = 0
export SYNTH_HIERARCHICAL     = 0
export SYNTH_MINIMUM_KEEP_SIZE = 0

# Cells kept out of synthesis
# The platform overwrites DONT_USE_CELLS, so the Makefile gives this list on
# make's command line. DFFHQx4 has no scan twin, and the HB delay cells stay
# barred here and are freed for hold repair after the tree.
SYNTH_DONT_USE                = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
