# ============================================================================
# marlin_iwb_flat_shift.sdc : flat timing only, scan shift exceptions
# ============================================================================

# Read after marlin_iwb_shift.sdc by the flat timing check, never by the
# layout flows or sign-off, which time each partition by its own view.

# ----------------------------------------------------------------------------
# Partition synchronizers, clk_test
# ----------------------------------------------------------------------------

# In shift the test clock drives clk_core and every rx clock. Read flat, each
# partition's rx_clk tree reaches the FIFO write side about 220 ps (FF) to
# 360 ps (SS) before the top's and the partition's clk_core trees reach the
# read side, so the Gray pointers, drop count and clear request into the read
# side's synchronizers get a hold check, which fails. These nine first
# stages per partition are not scan flops, and in shift what they capture
# never reaches a chain: the scan shift check forces X onto every non-scan
# flop and onto the inputs listed here for the whole shift, and every chain
# still shifts exactly. Their hold check is cut in flat shift timing only,
# and their setup stays timed.
set crossing_first_stages [get_pins {u_port*/fifo.read_side.request_sync.stage1*/D
                                     u_port*/fifo.read_side.pointer_sync.stage1*/D}]
if {[llength $crossing_first_stages] != 72} {
    error "marlin_iwb_flat_shift.sdc: [llength $crossing_first_stages] synchronizer inputs, 72 expected"
}
set_false_path -hold -to $crossing_first_stages
