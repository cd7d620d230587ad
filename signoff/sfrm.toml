# ==============================================================================
#  sfrm.toml     sfrm sign-off configuration
# ==============================================================================

include = "signoff/sfrm.limits.toml"
design  = "design.json"
patience = 4

# ------------------------------------------------------------------------------
#  Built files
# ------------------------------------------------------------------------------
[files]
synth = "build/sfrm/synth.v"
odb   = "build/sfrm/final.odb"
gds   = "build/sfrm/final.gds"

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
reason = "request words written in hclk before the request rises and kept out of the AHB reset, so they hold until the next access while clk_core can still take them on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb.response_data", "u_ahb.response_error"]
reason = "response words written in clk_core before the acknowledge rises and kept out of the core reset, so they hold until the next access completes in the core while hclk can still take them on the synchronized acknowledge"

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
#  Release 1.2 targets against release 1.1 (run r13)
# ------------------------------------------------------------------------------
# Cell area of the standard cells, spare cells included; 1.1 had 6,731.6 um2.
[[goal]]
figure = "cell_area_um2"
max    = 6500

# Power of the sustained workload; 1.1 had 109.05 mW.
[[goal]]
figure = "power_mw"
max    = 109.0

# The block replaces 1.1 in the chip floorplan, so die and core keep its size.
[[goal]]
figure = "die_width_um"
min    = 235.062
max    = 235.062

[[goal]]
figure = "die_height_um"
min    = 157.68
max    = 157.68

[[goal]]
figure = "core_width_um"
min    = 230.742
max    = 230.742

[[goal]]
figure = "core_height_um"
min    = 153.36
max    = 153.36
