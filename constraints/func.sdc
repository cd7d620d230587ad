# ============================================================================
# func.sdc    functional mode constraints
# ============================================================================
# Units are ps and fF.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk_core -period 1000.000 [get_ports clk_core]
create_clock -name clk_tx   -period 1666.667 [get_ports clk_tx]
create_clock -name hclk     -period 4000.000 [get_ports hclk]

set_clock_uncertainty -setup  30 [get_clocks clk_core]
set_clock_uncertainty -setup  50 [get_clocks clk_tx]
set_clock_uncertainty -setup 100 [get_clocks hclk]
set_clock_uncertainty -hold   10 [get_clocks {clk_core clk_tx hclk}]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Functional mode holds the test pins low.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_at_speed]

# test_mode low holds each controller's scan select off through its SETN
# pin, whatever the select flop's clock does.
set_case_analysis 0 [get_pins {u_occ_core.occ_scan_select/QN u_occ_tx.occ_scan_select/QN}]

# scan_clk then reaches only those held flops and the dead input of each
# controller's multiplexer, so it is taken as stopped.
set_case_analysis 0 [get_ports scan_clk]

source [file join [file dirname [info script]] environment.sdc]

# ----------------------------------------------------------------------------
# Port budgets, from the mean clock arrival at the registers
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival clk_core]
set tx_arrival   [at_mean_arrival clk_tx]
set ahb_arrival  [at_mean_arrival hclk]

# West, clk_core
set west_inputs  [get_ports {sym_tdata* sym_tvalid sym_tlast desc_data* desc_valid}]
set west_outputs [get_ports {sym_tready desc_ready}]
set_input_delay  {*}$core_arrival -max 400 $west_inputs
set_input_delay  {*}$core_arrival -min   0 $west_inputs
set_output_delay {*}$core_arrival -max 400 $west_outputs
set_output_delay {*}$core_arrival -min   0 $west_outputs

# East, clk_tx
set east_outputs [get_ports {tx_data* tx_valid tx_dwell tx_keep*}]
set_input_delay  {*}$tx_arrival -max 830 [get_ports hop_strobe]
set_input_delay  {*}$tx_arrival -min   0 [get_ports hop_strobe]
set_output_delay {*}$tx_arrival -max 750 $east_outputs
set_output_delay {*}$tx_arrival -min   0 $east_outputs

# North, hclk, with ahb_hresetn timed like the bus that it resets
set ahb_inputs  [get_ports {ahb_hresetn ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hwdata* ahb_hready}]
set ahb_outputs [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp ahb_irq}]
set_input_delay  {*}$ahb_arrival -max 2200 $ahb_inputs
set_input_delay  {*}$ahb_arrival -min    0 $ahb_inputs
set_output_delay {*}$ahb_arrival -max 2200 $ahb_outputs
set_output_delay {*}$ahb_arrival -min    0 $ahb_outputs

# South, chains 0 to 5 on clk_core, chain 6 on clk_tx and chain 7 on hclk
set core_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set_input_delay  {*}$core_arrival -max 5000 $core_scan_in
set_input_delay  {*}$core_arrival -min    0 $core_scan_in
set_input_delay  {*}$tx_arrival   -max 5000 [get_ports {scan_in[6]}]
set_input_delay  {*}$tx_arrival   -min    0 [get_ports {scan_in[6]}]
set_input_delay  {*}$ahb_arrival  -max 5000 [get_ports {scan_in[7]}]
set_input_delay  {*}$ahb_arrival  -min    0 [get_ports {scan_in[7]}]
set_output_delay {*}$core_arrival -max 5000 $core_scan_out
set_output_delay {*}$core_arrival -min    0 $core_scan_out
set_output_delay {*}$tx_arrival   -max 5000 [get_ports {scan_out[6]}]
set_output_delay {*}$tx_arrival   -min    0 [get_ports {scan_out[6]}]
set_output_delay {*}$ahb_arrival  -max 5000 [get_ports {scan_out[7]}]
set_output_delay {*}$ahb_arrival  -min    0 [get_ports {scan_out[7]}]

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# With scan_en held low the next state of every scan flop is its D input,
# so nothing at scan_in reaches a register, and scan_out only repeats the
# last flop of its chain. The SI arcs of the kit's scan flops carry no
# condition that case analysis turns off, so the scan ports are cut here
# and timed in shift.
set_false_path -from [get_ports scan_in*]
set_false_path -to   [get_ports scan_out*]

# ----------------------------------------------------------------------------
# Asynchronous reset inputs
# ----------------------------------------------------------------------------

# rst_core_n and rst_tx_n reach only the first stages of their reset
# synchronizers, one in each domain that they reset. The bound puts every
# first stage within one clk_core cycle of the pin. The zero input delays
# only give the bounded paths a start.
set_input_delay 0 -clock clk_core [get_ports rst_core_n]
set_input_delay 0 -clock clk_tx   [get_ports rst_tx_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_core_n rst_tx_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_tx_n}]

# ----------------------------------------------------------------------------
# Crossings between clk_core, clk_tx and hclk
# ----------------------------------------------------------------------------

# The three clocks are asynchronous. Every path between them ends on a
# synchronizer first stage or on a word that stays held until a synchronized
# handshake has seen it. The bound is the faster clock's period, so that the
# bits of a Gray pointer or of a held word arrive within one cycle of each
# other. Hold has no meaning between asynchronous clocks.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_tx]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_tx]   -to [get_clocks clk_core]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks hclk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks hclk]     -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_tx]
set_false_path -hold -from [get_clocks clk_tx]   -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk]     -to [get_clocks clk_core]
