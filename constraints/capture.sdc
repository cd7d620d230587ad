# ============================================================================
# capture.sdc    at-speed capture mode constraints
# ============================================================================
# Units are ps and fF.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk_core -period  1000.000 [get_ports clk_core]
create_clock -name clk_tx   -period  1666.667 [get_ports clk_tx]
create_clock -name scan_clk -period 10000.000 [get_ports scan_clk]

set_clock_uncertainty -setup  30 [get_clocks clk_core]
set_clock_uncertainty -setup  50 [get_clocks clk_tx]
set_clock_uncertainty -setup 100 [get_clocks scan_clk]
set_clock_uncertainty -hold   10 [get_clocks {clk_core clk_tx scan_clk}]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# The fall of scan_en triggers the capture, which then runs with scan_en low.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 1 [get_ports test_at_speed]

# With scan_en low and test_at_speed high, each controller's scan select is
# held off through its SETN pin, so only the functional clock can pass its
# multiplexer and scan_clk reaches the hclk domain alone.
set_case_analysis 0 [get_pins {u_occ_core.occ_scan_select/QN u_occ_tx.occ_scan_select/QN}]

# The hclk multiplexer selects scan_clk for the whole of test mode, so hclk
# reaches no register and is taken as stopped.
set_case_analysis 0 [get_ports hclk]

source [file join [file dirname [info script]] environment.sdc]

# ----------------------------------------------------------------------------
# Port budgets, from the mean clock arrival at the registers
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival clk_core]
set tx_arrival   [at_mean_arrival clk_tx]
set scan_arrival [at_mean_arrival scan_clk]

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

# North, on scan_clk in test mode, with the tester's 5 ns budget
set ahb_inputs  [get_ports {ahb_hresetn ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hwdata* ahb_hready}]
set ahb_outputs [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp ahb_irq}]
set_input_delay  {*}$scan_arrival -max 5000 $ahb_inputs
set_input_delay  {*}$scan_arrival -min    0 $ahb_inputs
set_output_delay {*}$scan_arrival -max 5000 $ahb_outputs
set_output_delay {*}$scan_arrival -min    0 $ahb_outputs

# South, chains 0 to 5 on clk_core, chain 6 on clk_tx and chain 7 on the
# hclk domain, which runs on scan_clk here
set core_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set_input_delay  {*}$core_arrival -max 5000 $core_scan_in
set_input_delay  {*}$core_arrival -min    0 $core_scan_in
set_input_delay  {*}$tx_arrival   -max 5000 [get_ports {scan_in[6]}]
set_input_delay  {*}$tx_arrival   -min    0 [get_ports {scan_in[6]}]
set_input_delay  {*}$scan_arrival -max 5000 [get_ports {scan_in[7]}]
set_input_delay  {*}$scan_arrival -min    0 [get_ports {scan_in[7]}]
set_output_delay {*}$core_arrival -max 5000 $core_scan_out
set_output_delay {*}$core_arrival -min    0 $core_scan_out
set_output_delay {*}$tx_arrival   -max 5000 [get_ports {scan_out[6]}]
set_output_delay {*}$tx_arrival   -min    0 [get_ports {scan_out[6]}]
set_output_delay {*}$scan_arrival -max 5000 [get_ports {scan_out[7]}]
set_output_delay {*}$scan_arrival -min    0 [get_ports {scan_out[7]}]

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
# synchronizers, and keep the functional bound in every mode. The zero
# input delays only give the bounded paths a start.
set_input_delay 0 -clock clk_core [get_ports rst_core_n]
set_input_delay 0 -clock clk_tx   [get_ports rst_tx_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_core_n rst_tx_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_tx_n}]

# ----------------------------------------------------------------------------
# Crossings between clk_core, clk_tx and the hclk domain on scan_clk
# ----------------------------------------------------------------------------

# Crossings between domains are not captured at speed, since each domain's
# pulses come from its own controller with no fixed phase to the others.
# They keep the functional bound, the clk_core period, and no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_tx]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_tx]   -to [get_clocks clk_core]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks scan_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks scan_clk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_tx]
set_false_path -hold -from [get_clocks clk_tx]   -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks scan_clk]
set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks clk_core]
