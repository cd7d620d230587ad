# ============================================================================
# shift.sdc    scan shift mode constraints
# ============================================================================
# Units are ps and fF.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name scan_clk -period 10000.000 [get_ports scan_clk]

set_clock_uncertainty -setup 100 [get_clocks scan_clk]
set_clock_uncertainty -hold   10 [get_clocks scan_clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Both controllers and the hclk multiplexer select scan_clk. scan_en and
# test_at_speed are left free, so that the scan enable is timed from its pin
# to every scan flop, clock gate and controller. The paths into D are then
# timed on scan_clk too, as they are captured when test_at_speed is low.
set_case_analysis 1 [get_ports test_mode]

# The functional clocks reach only the controllers' sequencers, which wait
# with their state fixed while scan_en is high, and hclk is blocked by its
# multiplexer. The sequencers are timed in capture mode, so the functional
# clocks are taken as stopped here.
set_case_analysis 0 [get_ports clk_core]
set_case_analysis 0 [get_ports clk_tx]
set_case_analysis 0 [get_ports hclk]

source [file join [file dirname [info script]] environment.sdc]

# ----------------------------------------------------------------------------
# Port budgets, from the mean clock arrival at the registers
# ----------------------------------------------------------------------------
# Every register runs on scan_clk, and the tester drives and strobes every
# port with the same 5 ns budget.

source /opt/signoff/sdc.tcl
set scan_arrival [at_mean_arrival scan_clk]

# South, scan and test control
set_input_delay  {*}$scan_arrival -max 5000 [get_ports {scan_in* scan_en test_at_speed}]
set_input_delay  {*}$scan_arrival -min    0 [get_ports {scan_in* scan_en test_at_speed}]
set_output_delay {*}$scan_arrival -max 5000 [get_ports scan_out*]
set_output_delay {*}$scan_arrival -min    0 [get_ports scan_out*]

# West, east and north
set functional_inputs  [get_ports {sym_tdata* sym_tvalid sym_tlast desc_data* desc_valid hop_strobe ahb_hresetn ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hwdata* ahb_hready}]
set functional_outputs [get_ports {sym_tready desc_ready tx_data* tx_valid tx_dwell tx_keep* ahb_hrdata* ahb_hreadyout ahb_hresp ahb_irq}]
set_input_delay  {*}$scan_arrival -max 5000 $functional_inputs
set_input_delay  {*}$scan_arrival -min    0 $functional_inputs
set_output_delay {*}$scan_arrival -max 5000 $functional_outputs
set_output_delay {*}$scan_arrival -min    0 $functional_outputs

# ----------------------------------------------------------------------------
# Asynchronous reset inputs
# ----------------------------------------------------------------------------

# rst_core_n and rst_tx_n reach only the first stages of their reset
# synchronizers, and keep the functional bound in every mode. The zero
# input delay only gives the bounded paths a start.
set_input_delay 0 -clock scan_clk [get_ports {rst_core_n rst_tx_n}]
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_core_n rst_tx_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_tx_n}]
