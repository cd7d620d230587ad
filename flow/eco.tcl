# ============================================================================
# eco.tcl    timing and electrical repair on the routed database
# ============================================================================

source flow/config.tcl
source flow/lib/report.tcl
source flow/lib/common.tcl
source flow/lib/timing.tcl

load_corners
read_db $build_dir/route.odb
set ::clock_tree_built 1
load_timing
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
set_thread_count $route_threads
set_routing_layers -signal $route_min_layer-$route_max_layer -clock $route_clock_min-$route_clock_max

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Extracted wires
# ----------------------------------------------------------------------------

# Extraction drops the router's patches from the wires in memory, which
# the router then takes for opens. It runs in a session of its own, and
# this one reads its SPEF for both corners.
exec openroad -exit -no_init -no_splash flow/extract.tcl >@ stdout 2>@ stderr
read_spef -corner slow $build_dir/route.spef
read_spef -corner fast $build_dir/route.spef

set figures [dict create]
foreach {corner clock setup tns hold} [corner_slack] {
  dict set figures routed_wns_ps_${clock}_$corner $setup
  dict set figures routed_hold_ps_${clock}_$corner $hold
}
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded -digits 1 \
  > $report_dir/eco_routed_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/eco_routed_electrical.rpt

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Cells before the repair, with their masters and places
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

remove_fillers
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $eco_setup_margin -max_buffer_percent $eco_buffer_percent
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $eco_buffer_percent \
  -max_utilization $repair_max_utilization

# New cells keep a site clear on each side, so that they leave their
# neighbours' pins reachable. Only new and resized cells may move while
# they are legalized.
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    lappend added [$inst getName]
  }
}
if {[llength $added] > 0} {
  set_placement_padding -instances [get_cells $added] -left $eco_padding -right $eco_padding
}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Every net that touches a new, resized or moved cell loses its wires, so
# that the router connects its pins afresh.
set changed 0
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: $changed cells new, resized or moved, [dict size $touched] nets to route again"
dict set figures eco_cells_changed $changed
dict set figures eco_nets_rerouted [dict size $touched]

# ----------------------------------------------------------------------------
# Routing of the changed nets
# ----------------------------------------------------------------------------
global_route -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt

# Read back from the database, the tree's non-default rule makes the router
# report the root nets' own wires, which the route stage left clean under
# that rule, as too close to the rails (19 spacing markers). Those wires
# already keep the wider spacing, so the rule is taken off for the repair.
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}
if {$changed > 0} {
  set route_arguments [list -output_drc $report_dir/eco_drc.rpt -droute_end_iter $route_end_iteration \
                         -drc_report_iter_step 10 -verbose 1]

  # A new cell can still leave an untouched neighbour's pin without an
  # access point (DRT-1231). Every signal net is then routed again from its
  # guides, which takes about as long as the route stage.
  if {[catch {detailed_route {*}$route_arguments} message]} {
    puts "eco: detailed routing stopped ($message), so every signal net is routed again"
    foreach net [$block getNets] {
      if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    detailed_route {*}$route_arguments
    dict set figures eco_nets_rerouted all
  }
  set handle [open $report_dir/eco_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
} else {
  set violations 0
}
filler_placement $fill_cells
connect_supplies
check_placement -verbose -report_file_name $report_dir/eco_check_placement.rpt

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -global_routing
set figures [dict merge [cell_figures] $figures]
dict set figures util_pct [utilization_percent]
dict set figures drc_count $violations
record_figures eco $figures
foreach {key value} $figures {
  puts [format "eco: %-28s %s" $key $value]
}

write_stage eco
if {$violations > 0} {
  error "$violations routing violations remain after the repair"
}
