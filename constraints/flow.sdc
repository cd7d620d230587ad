# ============================================================================
# flow.sdc    implementation constraints covering all three modes
# ============================================================================
# Units are ps and fF. test_mode, scan_en and test_at_speed are left free,
# so that placement, tree and repair see the functional and the shift paths
# together. The mode files hold them by case analysis for sign-off, apart
# from scan_en and test_at_speed, which shift mode times against scan_clk.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk_core -period  1000.000 [get_ports clk_core]
create_clock -name clk_tx   -period  1666.667 [get_ports clk_tx]
create_clock -name hclk     -period  4000.000 [get_ports hclk]
create_clock -name scan_clk -period 10000.000 [get_ports scan_clk]

set_clock_uncertainty -setup  30 [get_clocks clk_core]
set_clock_uncertainty -setup  50 [get_clocks clk_tx]
set_clock_uncertainty -setup 100 [get_clocks {hclk scan_clk}]
set_clock_uncertainty -hold   10 [get_clocks {clk_core clk_tx hclk scan_clk}]

# scan_clk reaches every register only through a controller or the hclk
# multiplexer, in place of that register's functional clock, so the two
# never clock one register at the same time. The capture crossings between
# a functional domain and the hclk domain on scan_clk lose their bound here,
# and capture.sdc keeps it.
set_clock_groups -physically_exclusive -group {clk_core clk_tx hclk} -group scan_clk

source [file join [file dirname [info script]] environment.sdc]

# ----------------------------------------------------------------------------
# Port budgets, from the mean clock arrival at the registers
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival clk_core]
set tx_arrival   [at_mean_arrival clk_tx]
set ahb_arrival  [at_mean_arrival hclk]
set scan_arrival [at_mean_arrival scan_clk]

# Sign-off times each corner alone and takes the register nearest that
# corner's mean, while at_mean_arrival with both corners loaded takes the
# one nearest both means at once. The scan ports' hold binds at the fast
# corner and their setup has over 3 ns to spare, so scan_clk's reference
# is the register nearest the fast corner's mean.
lassign [::clock_arrival::measure scan_clk] scan_name scan_pins scan_means
if {[dict exists $scan_means fast] && [dict size $scan_means] > 1} {
  set ranked {}
  dict for {pin corners} $scan_pins {
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {[dict exists $rising $scan_name fast]} {
      set offset [expr {abs([dict get $rising $scan_name fast] - [dict get $scan_means fast])}]
      lappend ranked [list $offset [get_full_name $pin] $pin]
    }
  }
  set nearest [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0]
  set scan_arrival [list -clock $scan_name -reference_pin [lindex $nearest 2]]
}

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

# North, hclk
set ahb_inputs  [get_ports {ahb_hresetn ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hwdata* ahb_hready}]
set ahb_outputs [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp ahb_irq}]
set_input_delay  {*}$ahb_arrival -max 2200 $ahb_inputs
set_input_delay  {*}$ahb_arrival -min    0 $ahb_inputs
set_output_delay {*}$ahb_arrival -max 2200 $ahb_outputs
set_output_delay {*}$ahb_arrival -min    0 $ahb_outputs

# South, scan and test control
set test_inputs [get_ports {scan_in* scan_en test_mode test_at_speed}]
set_input_delay  {*}$scan_arrival -max 5000 $test_inputs
set_input_delay  {*}$scan_arrival -min    0 $test_inputs
set_output_delay {*}$scan_arrival -max 5000 [get_ports scan_out*]
set_output_delay {*}$scan_arrival -min    0 [get_ports scan_out*]

# Shift mode: the tester drives and strobes the functional ports against
# scan_clk with the 5 ns budget of the test pins. These are timed here too,
# so that hold repair sees the paths that no functional clock covers.
set shift_inputs  [concat $west_inputs [get_ports hop_strobe] $ahb_inputs]
set shift_outputs [concat $west_outputs $east_outputs $ahb_outputs]
set_input_delay  {*}$scan_arrival -max 5000 -add_delay $shift_inputs
set_input_delay  {*}$scan_arrival -min    0 -add_delay $shift_inputs
set_output_delay {*}$scan_arrival -max 5000 -add_delay $shift_outputs
set_output_delay {*}$scan_arrival -min    0 -add_delay $shift_outputs

# ----------------------------------------------------------------------------
# Asynchronous reset inputs
# ----------------------------------------------------------------------------

# rst_core_n and rst_tx_n reach only the first stages of their reset
# synchronizers, and keep the sign-off bound.
set_input_delay 0 -clock clk_core [get_ports rst_core_n]
set_input_delay 0 -clock clk_tx   [get_ports rst_tx_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_core_n rst_tx_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_tx_n}]

# ----------------------------------------------------------------------------
# Crossings between clk_core, clk_tx and hclk
# ----------------------------------------------------------------------------

# The functional crossings keep the sign-off bound and no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_tx]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_tx]   -to [get_clocks clk_core]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks hclk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks hclk]     -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_tx]
set_false_path -hold -from [get_clocks clk_tx]   -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk]     -to [get_clocks clk_core]
