# ============================================================================
# iwb_port.toml : port partition sign-off configuration
# ============================================================================

include = "signoff/iwb_port.limits.toml"
design  = "designs/iwb_port.json"

[files]
synth = "build/iwb_port/1_synth.v"
odb   = "build/iwb_port/6_final.odb"
gds   = "build/iwb_port/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/iwb_port_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/iwb_port_shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# The partition's budgets follow from the top's, as the design specification
# derives them in section 6.8. MAC ports reach the partition from the top's
# pins through one port buffer and the channel, which add 64 ps (5% of the
# rx period) to the top's 576 ps. The MAC inputs count from the rx_clk edge
# at the pin, as at the top, where no top register takes rx_clk: 640 ps
# from the edge, which is 640 ps less the partition's own tree (231 ps at
# SS) against its mean arrival. The bound below leaves 29 ps for the tree to
# move. The outputs count from the mean arrival.
[[timing.port]]
name     = ["rx_valid", "rx_sop", "rx_eop", "rx_err", "rx_empty", "rx_data"]
modes    = ["func"]
input_ns = [0.0, 0.380]

[[timing.port]]
name      = ["rx_pause"]
modes     = ["func"]
output_ns = [0.0, 0.640]

# Ports toward the top meet top registers or staging SRAM pins within about a
# partition's side. Inputs leave the top 40% of the core period for its
# register and wire, and outputs leave it 50% for wire, write-beat steering
# and the SRAMs' clock lead and setup. cell_ready leaves it 30%, since its
# register is the staging unit's beside the cell pins, and inside it
# steers the whole head cell of the output queue.
[[timing.port]]
name     = ["core_rst", "credit_ret", "cfg_*"]
modes    = ["func"]
input_ns = [0.0, 0.341]

[[timing.port]]
name     = ["cell_ready"]
modes    = ["func"]
input_ns = [0.0, 0.256]

[[timing.port]]
name      = ["cell_valid", "cell_last", "cell_data", "cell_hdr", "evt_*"]
modes     = ["func"]
output_ns = [0.0, 0.427]

# Scan outputs are not timed in func, where they keep the shift mode's 30%
[[timing.port]]
name       = ["scan_out"]
modes      = ["func"]
output_pct = [0.0, 30.0]

[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0.0, 30.0]
output_pct = [0.0, 30.0]

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["fifo.write_side.write_*", "fifo.write_side.drop_*", "fifo.write_side.request"]
to     = ["fifo.read_side.request_sync.stage1", "fifo.read_side.pointer_sync.stage1"]
reason = "the FIFO's Gray write pointer, Gray drop count and clear request reach clk_core through iwb_sync"

[[crossing]]
scheme = "synchroniser"
from   = ["fifo.read_side.read_*", "fifo.read_side.hold", "fifo.read_side.ack", "fifo.enable_core"]
to     = ["fifo.write_side.read_sync.stage1", "fifo.write_side.control_sync.stage1"]
reason = "the FIFO's Gray read pointer, clear hold and acknowledge, and the registered port enable reach rx_clk through iwb_sync"

[[crossing]]
scheme = "synchroniser"
from   = ["cell_output.pause_flag"]
to     = ["pause.credit_sync.stage1"]
reason = "the credit-low flag's copy toward rx_clk reaches the pause register through iwb_sync"

[[crossing]]
scheme = "qualified"
from   = ["fifo.entry*.stored"]
to     = ["fifo.read_side.beat_*"]
reason = "the core side loads a FIFO word only once the synchronized write pointer shows it written, and the word holds until it is read"

[[crossing]]
scheme = "reset"
from   = ["rx_rst_n"]
to     = ["rx_reset.stage*"]
modes  = ["func"]
reason = "the MAC reset is asserted asynchronously and released through iwb_reset_sync"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in", "scan_out"]
stage  = "layout"
reason = "scan flops and chains are inserted at placement, after synthesis"

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# The committed abstract, timing models and constraints equal what make
# handoff writes from this layout
[[rebuilt]]
committed = "handoff/iwb_port.lef"
built     = "build/handoff/iwb_port.lef"

[[rebuilt]]
committed = "handoff/iwb_port_*.lib"
built     = "build/handoff/iwb_port_*.lib"

[[rebuilt]]
committed = "handoff/iwb_port_*.sdc"
built     = "build/handoff/iwb_port_*.sdc"
