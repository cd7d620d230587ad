# ==============================================================================
#  sfrm-eco11.toml    release 1.1, the ECO on the routed 1.0 block
# ==============================================================================

include = "signoff/sfrm.limits.toml"
name    = "sfrm-eco11"
design  = "build/eco11/design.json"
patience = 4

# ------------------------------------------------------------------------------
#  Built files: the patched sources, their synthesis and the ECO's layout
# ------------------------------------------------------------------------------
[files]
synth = "build/eco11/synth.v"
odb   = "build/eco11/final.odb"
gds   = "build/eco11/final.gds"

# ------------------------------------------------------------------------------
#  Macros, with the behavioural models the bench simulates
# ------------------------------------------------------------------------------
[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

# ------------------------------------------------------------------------------
#  Mutants: clock controllers and cell wrappers are simulated as written
# ------------------------------------------------------------------------------
[[mutants.keep]]
module = "sfrm_occ"
reason = "clock controller built from library cells; its edges are its function"

[[mutants.keep]]
module = "sfrm_clock_mux"
reason = "clock multiplexer built from library cells"

# ------------------------------------------------------------------------------
#  Modes, func first as the main mode
# ------------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/capture.sdc"]

# ------------------------------------------------------------------------------
#  Port limits for the modes that the locked budgets leave out
# ------------------------------------------------------------------------------
# Shift: every register runs on scan_clk, and the tester drives and strobes
# the functional ports with the 5 ns budget of the test pins.
[[timing.port]]
name      = ["sym_*", "desc_*", "tx_*", "hop_strobe", "ahb_*"]
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Capture: the hclk domain runs on scan_clk, so the bus is a tester port.
[[timing.port]]
name      = ["ahb_*"]
modes     = ["capture"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Every port, clocks and resets included: driver and load of the plan
[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 10

# ------------------------------------------------------------------------------
#  Crossings and asynchronous inputs
# ------------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["rst_core_n", "rst_tx_n"]
reason = "asynchronous reset pins, each taken through a two-stage synchronizer in every domain that it resets"

[[crossing]]
scheme = "synchroniser"
from   = ["u_cdc_out.wr_gray", "u_cdc_out.rd_gray", "u_tx_out.underrun_gray"]
reason = "output FIFO pointers and the underrun count in Gray code, so one bit changes per write, read or event"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ahb.request", "u_ahb.acknowledge"]
reason = "four-phase request and acknowledge of a host access between hclk and clk_core"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.enable", "u_regs.irq_pending", "u_tx_out.armed"]
reason = "levels that change at most once per register access or output event"

[[crossing]]
scheme = "synchroniser"
from   = ["u_tx_out.early_toggle"]
reason = "event toggle that changes once per early strobe, many clk_core cycles apart"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb.held_addr", "u_ahb.held_write", "u_ahb.held_size", "u_ahb.held_wdata"]
reason = "request words written in hclk before the request rises and held until it falls, and clk_core takes them on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb.response_data", "u_ahb.response_error"]
reason = "response words written in clk_core before the acknowledge rises and held until the next request, and hclk takes them on the synchronized acknowledge"

# ------------------------------------------------------------------------------
#  Scan inserted after placement
# ------------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0, test_at_speed = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the chains are stitched after placement, which rewires scan_in and scan_out and takes scan_en to every scan flop and clock gate"

# ------------------------------------------------------------------------------
#  Inputs that the function leaves unread
# ------------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["ahb_hburst", "ahb_hprot", "ahb_htrans[0]"]
reason = "the slave answers every burst beat and protection type alike, and htrans[1] alone tells an active transfer from IDLE or BUSY"

[[allow]]
what   = "unread_input"
names  = ["desc_data[15]", "desc_data[24]", "desc_data[25]", "desc_data[26]", "desc_data[27]", "desc_data[28]", "desc_data[29]", "desc_data[30]", "desc_data[31]"]
reason = "reserved descriptor bits, ignored as the specification's descriptor table states"

# ------------------------------------------------------------------------------
#  Frozen against the signed-off 1.0 layout
# ------------------------------------------------------------------------------
[frozen]
start  = "build/sfrm/final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_regs.irq_status[5]", "u_regs.irq_enable[5]",
          "_48207_", "_48208_", "_48209_", "_48210_", "_48211_", "_48937_", "_48938_", "_48939_"]
reason = "the two SWAP_DONE registers are new clock sinks on the leaf net of u_regs.irq_status[4]; the eight gates are the 1.0 next-state logic of u_regs.irq_pending and u_regs.host_rdata[5], replaced by the patched cones and removed once dead"

# ------------------------------------------------------------------------------
#  Targets of the ECO, from run r12's record
# ------------------------------------------------------------------------------
# Two registers, their set and clear logic, the read multiplexer bit and the
# interrupt OR
[[goal]]
figure = "cells_added"
max    = 50

[[goal]]
figure = "cells_removed"
max    = 10

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

# The changed nets, the scan chain joint and the clock leaf net
[[goal]]
figure = "nets_rerouted"
max    = 130

# Hold to the flow's 10 ps margin, as 1.0
[[goal]]
figure = "hold_slack_ns"
min    = 0.010

[[goal]]
figure = "clock_latency_ns"
max    = 0.350
