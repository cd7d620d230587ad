# ==============================================================================
#  sfrm.limits.toml     superframe framer sign-off limits
# ==============================================================================

kind = "block"
kit  = "asap7"

# Planned size is about 41,600 placed cells at five lanes; this is the
# ceiling, twice that.
cells = 83200

[limits]
ir_drop_pct = 3

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# ------------------------------------------------------------------------------
#  Static IR drop, at the slow corner, with the stated macro power
# ------------------------------------------------------------------------------
[power]
corner = "SS"
macro_mw.fakeram_256x64     = 2.0
macro_mw.fakeregfile_64x64  = 1.0

# ------------------------------------------------------------------------------
#  Clocks
# ------------------------------------------------------------------------------
[[timing.clock]]
name           = "clk_core"
modes          = ["func", "capture"]
period_ns      = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name           = "clk_tx"
modes          = ["func", "capture"]
period_ns      = 1.6667
uncertainty_ns = [0.010, 0.050]

[[timing.clock]]
name           = "hclk"
modes          = ["func"]
period_ns      = 4.0
uncertainty_ns = [0.010, 0.100]

# The specification gives scan_clk no setup uncertainty; hclk's figure is used.
[[timing.clock]]
name           = "scan_clk"
modes          = ["shift", "capture"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.100]

# ------------------------------------------------------------------------------
#  Port budgets, by interface
# ------------------------------------------------------------------------------
# West, clk_core: symbol and descriptor inputs, ready outputs
[[timing.port]]
name      = ["sym_*", "desc_*"]
modes     = ["func", "capture"]
input_ns  = [0.0, 0.4]
output_ns = [0.0, 0.4]

# East, clk_tx: symbol output with valid and dwell marker
[[timing.port]]
name      = ["tx_*"]
modes     = ["func", "capture"]
output_ns = [0.0, 0.75]

# East, clk_tx: hop strobe
[[timing.port]]
name      = ["hop_strobe"]
modes     = ["func", "capture"]
input_ns  = [0.0, 0.83]

# North, hclk: AHB-Lite
[[timing.port]]
name      = ["ahb_*"]
modes     = ["func"]
input_ns  = [0.0, 2.2]
output_ns = [0.0, 2.2]

# South: scan and test control
[[timing.port]]
name      = ["scan_*", "test_*"]
modes     = ["func", "shift", "capture"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

# ------------------------------------------------------------------------------
#  Throughput and hop latency, from the testbench's FIGURE lines
# ------------------------------------------------------------------------------
# Beats accepted at the west port per clk_core cycle, during an input burst
[[goal]]
figure = "bench_sym_beats_per_cycle"
min    = 1.0

# Beats emitted at the east port per clk_tx cycle, inside dwells
[[goal]]
figure = "bench_tx_beats_per_cycle"
min    = 1.0

# Hop strobe to the dwell's first beat at the east port, worst over all runs
[[goal]]
figure = "bench_max_hop_latency_cycles"
max    = 8

# ------------------------------------------------------------------------------
#  Outline
# ------------------------------------------------------------------------------
# Core sized for 53% utilization by the scan-replaced cells and the 20 macros
# at five lanes, 1.5:1, with its margin: 235.06 x 157.68 um die in run r11.
[[goal]]
figure = "die_area_um2"
max    = 37100
