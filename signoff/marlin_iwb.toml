# ============================================================================
# marlin_iwb.toml : top-level sign-off configuration
# ============================================================================

include = "signoff/marlin_iwb.limits.toml"
design  = "design.json"

[vars]
port_build = "build/iwb_port"
top_build  = "build/marlin_iwb"

[files]
synth = "$top_build/1_synth.v"
odb   = "$top_build/6_final.odb"
gds   = "$top_build/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/marlin_iwb_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/marlin_iwb_shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Scan outputs are not timed in func, where they keep the shift mode's 30%
[[timing.port]]
name       = ["scan_out"]
modes      = ["func"]
output_pct = [0.0, 30.0]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# The staging SRAMs are timed by run-time copies of the kit's Liberty without
# power groups (scripts/sram_views.tcl), since the kit gives both sizes the
# same power. Each instance's power is then the limits' macro figure alone.
[[macro]]
name  = "fakeram7_64x256"
lib   = "build/views/fakeram7_64x256.lib"
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeram7_64x28"
lib   = "build/views/fakeram7_64x28.lib"
model = ["models/fakeram7_64x28.sv"]

# The hardened port partition, one view for each corner
[[macro]]
name = "iwb_port"
lef  = "$port_build/views/iwb_port.lef"
gds  = "$port_build/6_final.gds"
lib  = { slow = "$port_build/views/iwb_port_SS.lib", typical = "$port_build/views/iwb_port_TT.lib", fast = "$port_build/views/iwb_port_FF.lib" }

# ----------------------------------------------------------------------------
# Netlist structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["ahb_hburst", "ahb_hprot", "ahb_hmastlock"]
reason = "the slave ignores burst, protection and lock, as the interface specification allows"

[[allow]]
what   = "unread_input"
names  = ["ahb_htrans[0]"]
reason = "a transfer is taken on htrans[1] alone, so sequential and non-sequential transfers are alike"

[[allow]]
what   = "unread_input"
names  = ["ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]",
          "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]",
          "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]",
          "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "no register is wider than 16 bits, and a counter write clears whatever value it carries"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where each partition's clk_core chain continues through top flops in shift"

[[allow]]
what   = "constant_output"
names  = ["wb0_hdr[27]", "wb1_hdr[27]"]
reason = "the header's top bits carry the port number, whose highest bit is 0 on bus 0 and 1 on bus 1"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_core_n"]
to     = ["u_reset_core.stage*"]
reason = "the core reset is asserted asynchronously and released through iwb_reset_sync"

[[crossing]]
scheme = "reset"
from   = ["rst_fab_n"]
to     = ["u_reset_fab.stage*"]
reason = "the fabric reset is asserted asynchronously and released through iwb_reset_sync"

[[crossing]]
scheme = "other"
from   = ["rx*_rst_n"]
to     = ["u_port*.rx_rst_n"]
reason = "each MAC reset goes straight to its partition, whose own iwb_reset_sync releases it and is checked in the partition's sign-off"

[[crossing]]
scheme = "other"
from   = ["scan_in"]
to     = ["u_port*.scan_in"]
modes  = ["func"]
reason = "scan inputs pass straight to the partitions' chains, which take them only while shifting, with scan_en held low in func"

[[crossing]]
scheme = "other"
from   = ["u_port*.scan_out"]
to     = ["scan_out"]
reason = "each partition's chains of both its clocks end directly at block scan outputs, which the tester reads only while shifting"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in", "scan_out"]
stage  = "layout"
reason = "scan flops, chains and lockup latches are inserted at placement, after synthesis"

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# The committed abstract equals what make handoff writes from this layout.
# The top's timing models and constraints, about 1 to 2 MB each, are built
# only.
[[rebuilt]]
committed = "handoff/marlin_iwb.lef"
built     = "build/handoff/marlin_iwb.lef"
