# ============================================================================
# route.tcl    global and detailed routing with filler
# ============================================================================

source flow/config.tcl
source flow/lib/report.tcl
source flow/lib/common.tcl
source flow/lib/timing.tcl

load_corners
read_db $build_dir/cts.odb
set ::clock_tree_built 1
load_timing
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
set_thread_count $route_threads

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# Signals on M2 to M7 and clocks on M4 to M7. M8 and M9 carry the supply
# alone.
set_routing_layers -signal $route_min_layer-$route_max_layer -clock $route_clock_min-$route_clock_max
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $report_dir/route_congestion.rpt -congestion_iterations 50 -verbose

# Hold buffers added at the tree were placed against placement estimates.
# Repair runs again on the routes, and the router takes up the changes.
# Each reroute moves some wires, so the round repeats until both corners
# meet the limits below or the rounds run out.
estimate_parasitics -global_routing
for {set round 1} {$round <= $route_repair_rounds} {incr round} {
  repair_design -slew_margin $route_slew_margin
  repair_timing -setup -setup_margin $repair_setup_margin -max_buffer_percent $repair_buffer_percent
  repair_hold -hold_margin $repair_hold_margin -max_buffer_percent $repair_buffer_percent \
    -max_utilization $repair_max_utilization
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $report_dir/route_congestion_repair.rpt
  estimate_parasitics -global_routing

  # Detailed routing starts only from a global route that met timing within
  # the limits, since it fixes wires and not paths.
  set figures [dict create]
  set missed {}
  foreach {corner clock setup tns hold} [corner_slack] {
    dict set figures grt_wns_ps_${clock}_$corner $setup
    dict set figures grt_hold_ps_${clock}_$corner $hold
    if {$setup ne "-" && $corner eq "slow" && $setup < $route_setup_limit} {
      lappend missed "$clock setup $setup ps"
    }
    if {$hold ne "-" && $hold < $route_hold_limit} {
      lappend missed "$clock hold $hold ps at $corner"
    }
  }
  puts "route: round $round of repair, [llength $missed] limits missed"
  if {[llength $missed] == 0} {
    break
  }
}
foreach {key value} $figures {
  puts [format "route: %-28s %s" $key $value]
}
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded -digits 1 \
  > $report_dir/route_grt_setup_paths.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded -digits 1 \
  > $report_dir/route_grt_hold_paths.rpt
if {[llength $missed] > 0} {
  error "timing at global route misses its limits: [join $missed {, }]"
}

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

# ASAP7's technology LEF has no antenna rules, so the check finds nothing
# to repair. It still runs, and any finding stops the stage.
detailed_route -output_drc $report_dir/route_drc.rpt -droute_end_iter $route_end_iteration \
  -drc_report_iter_step 10 -verbose 1
set antennas [check_antennas -report_file $report_dir/route_antennas.rpt]

# ----------------------------------------------------------------------------
# Filler
# ----------------------------------------------------------------------------
filler_placement $fill_cells
check_placement -verbose -report_file_name $report_dir/route_check_placement.rpt

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
if {![file exists $report_dir/route_drc.rpt]} {
  error "detailed routing wrote no violation report"
}
set handle [open $report_dir/route_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $handle]]
close $handle

estimate_parasitics -global_routing
set figures [dict merge [cell_figures] $figures]
dict set figures util_pct [utilization_percent]
dict set figures drc_count $violations
dict set figures antenna_count $antennas
foreach {corner clock setup tns hold} [corner_slack] {
  dict set figures wns_ps_${clock}_$corner $setup
  dict set figures tns_ps_${clock}_$corner $tns
  dict set figures hold_ps_${clock}_$corner $hold
}
record_figures route $figures
foreach {key value} $figures {
  puts [format "route: %-28s %s" $key $value]
}

write_stage route
if {$violations > 0 || $antennas > 0} {
  error "$violations routing violations and $antennas antenna violations remain"
}
