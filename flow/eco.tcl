# ============================================================================
# eco.tcl    timing and electrical repair on the routed database
# ============================================================================

source flow/config.tcl
source flow/lib/report.tcl
source flow/lib/common.tcl
source flow/lib/timing.tcl

# ----------------------------------------------------------------------------
# Rounds and their figures
# ----------------------------------------------------------------------------

# The first round keeps the figure names of a single repair, later rounds
# add the round's number.
proc round_key {name} {
  set round $::env(FLOW_ECO_ROUND)
  if {$round == 1} {
    return eco_$name
  }
  return eco_round${round}_$name
}

# ----------------------------------------------------------------------------
# Routing session
# ----------------------------------------------------------------------------

# The repair is routed in a session of its own, which reads the repaired
# database and writes the stage's. A router stopped by an error keeps that
# attempt's markers in memory and reports them again after any reroute, so
# every attempt starts a new session.
proc route_repair {} {
  global build_dir report_dir route_threads route_end_iteration fill_cells
  global route_min_layer route_max_layer route_clock_min route_clock_max
  load_libraries
  read_db $build_dir/eco_repaired.odb
  set_thread_count $route_threads
  set_routing_layers -signal $route_min_layer-$route_max_layer -clock $route_clock_min-$route_clock_max
  set block [ord::get_db_block]

  set figures [read_figures eco]

  set violations 0
  if {[dict get $figures [round_key nets_rerouted]] > 0} {
    set arguments [list -output_drc $report_dir/eco_drc.rpt -droute_end_iter $route_end_iteration \
                     -drc_report_iter_step 10 -verbose 1]

    # When its search and repair rips up a net that the repair left alone,
    # the router can stop on one of its pins for want of an access point
    # (DRT-1231), where the wire read back reaches the pin away from the
    # point that pin access chose. Those nets lose their wires too, and
    # the next attempt routes them.
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$arguments} message]
    set output [utl::teeStringEnd]
    if {$failed} {
      set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $output]
      if {[llength $pins] == 0} {
        error $message
      }
      foreach {match pin} $pins {
        set slash [string last / $pin]
        set inst [$block findInst [string range $pin 0 $slash-1]]
        set net [[$inst findITerm [string range $pin $slash+1 end]] getNet]
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
          dict incr figures [round_key nets_rerouted]
        }
        puts "eco: $pin has no access point, so [$net getName] is routed again"
      }
      record_figures eco $figures
      write_db $build_dir/eco_repaired.odb
      exit 3
    }
    set handle [open $report_dir/eco_drc.rpt]
    set violations [regexp -all -line {^\s*violation type:} [read $handle]]
    close $handle
  }
  filler_placement $fill_cells
  connect_supplies
  check_placement -verbose -report_file_name $report_dir/eco_check_placement.rpt

  dict set figures drc_count $violations
  record_figures eco $figures
  foreach {key value} $figures {
    puts [format "eco: %-28s %s" $key $value]
  }
  write_stage eco
  if {$violations > 0} {
    error "$violations routing violations remain after the repair"
  }
}

if {[info exists ::env(FLOW_ECO_ROUTE)]} {
  route_repair
  exit
}

# ----------------------------------------------------------------------------
# Repair rounds
# ----------------------------------------------------------------------------

# The repair times a net that it changes on the net's global route until
# the net is routed and extracted again. On short nets that estimate reads
# more load than the extraction, so the driver is faster than the repair
# assumed, and hold ends up to 5 ps under the repair's target, at the
# repaired endpoint and at the driver's other loads (r10: 7.1 fF against
# 5.3 fF at write_line[489]). Every round after the first therefore
# extracts the ECO's own result and mends what fell under the hold margin.
# Each round runs in sessions of its own, since a session reads one
# database.
if {![info exists ::env(FLOW_ECO_ROUND)]} {
  for {set round 1} {$round <= $eco_rounds} {incr round} {
    set ::env(FLOW_ECO_ROUND) $round
    if {[catch {exec openroad -exit -no_init -no_splash flow/eco.tcl >@ stdout 2>@ stderr} message options]} {
      set code [dict get $options -errorcode]
      if {$round > 1 && [lindex $code 0] eq "CHILDSTATUS" && [lindex $code 2] == 4} {
        puts "eco: round $round finds the hold margin met"
        break
      }
      error "repair of round $round failed: $message"
    }

    set ::env(FLOW_ECO_ROUTE) 1
    for {set attempt 1} {1} {incr attempt} {
      puts "eco: round $round, routing attempt $attempt"
      if {![catch {exec openroad -exit -no_init -no_splash flow/eco.tcl >@ stdout 2>@ stderr} message options]} {
        break
      }
      set code [dict get $options -errorcode]
      if {[lindex $code 0] ne "CHILDSTATUS" || [lindex $code 2] != 3 || $attempt >= $eco_route_attempts} {
        error "routing of the repair failed in round $round, attempt $attempt: $message"
      }
    }
    unset ::env(FLOW_ECO_ROUTE)
    file delete $build_dir/eco_repaired.odb
  }
  exit
}

# ----------------------------------------------------------------------------
# Routed database
# ----------------------------------------------------------------------------
set round $::env(FLOW_ECO_ROUND)
set source [expr {$round == 1 ? "route" : "eco"}]
load_corners
read_db $build_dir/$source.odb
set_dont_use $dont_use_cells
set_thread_count $route_threads
set_routing_layers -signal $route_min_layer-$route_max_layer -clock $route_clock_min-$route_clock_max
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Extracted wires
# ----------------------------------------------------------------------------

# Extraction drops the router's patches from the wires in memory, which
# the router then takes for opens. It runs in a session of its own, and
# this one reads its SPEF for both corners.
set ::env(FLOW_EXTRACT_STAGE) $source
exec openroad -exit -no_init -no_splash flow/extract.tcl >@ stdout 2>@ stderr
read_spef -corner slow $build_dir/$source.spef
read_spef -corner fast $build_dir/$source.spef

# The SDC takes each port's reference register from the clock arrivals
# that it finds, so it is read once the wires are annotated.
set ::clock_tree_built 1
load_timing
set_propagated_clock [all_clocks]

if {$round == 1} {
  set figures [dict create]
  foreach {corner clock setup tns hold} [corner_slack] {
    dict set figures routed_wns_ps_${clock}_$corner $setup
    dict set figures routed_hold_ps_${clock}_$corner $hold
  }
  report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded -digits 1 \
    > $report_dir/eco_routed_hold_paths.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/eco_routed_electrical.rpt
} else {
  # Worst slack of all clocks at each corner
  set figures [read_figures eco]
  set hold_ok 1
  foreach {corner clock setup tns hold} [corner_slack] {
    foreach {kind value} [list setup $setup hold $hold] {
      set key [round_key ${kind}_ps_$corner]
      if {$value ne "-" && (![dict exists $figures $key] || $value < [dict get $figures $key])} {
        dict set figures $key $value
      }
    }
    if {$hold ne "-" && $hold < $repair_hold_margin} {
      set hold_ok 0
    }
  }
  report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded -digits 1 \
    > $report_dir/eco_round${round}_hold_paths.rpt
  if {$hold_ok} {
    dict set figures eco_rounds [expr {$round - 1}]
    record_figures eco $figures
    exit 4
  }
}
dict set figures eco_rounds $round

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
if {$round == 1} {
  repair_design
  repair_timing -setup -setup_margin $repair_setup_margin -max_buffer_percent $eco_buffer_percent
  repair_hold -hold_margin [expr {$repair_hold_margin + $eco_hold_guard}] \
    -max_buffer_percent $eco_buffer_percent \
    -max_utilization $repair_max_utilization
} else {
  # The repair cannot mend what is left. When it tries a buffer and takes
  # it out again, it goes on timing the driver's net on its global route,
  # which reads more load, and takes the endpoint for met (r10: 7.0 ps at
  # g_bank[10] wd_in[9] read as 11 ps, three rounds running). Each endpoint
  # under the margin gets a hold buffer at its pin instead, where setup
  # has room for one.
  set endpoints [dict create]
  foreach corner {slow fast} {
    foreach path [find_timing_paths -path_delay min -corner $corner -slack_max $repair_hold_margin \
                    -group_path_count 10000 -endpoint_path_count 1] {
      dict set endpoints [get_full_name [get_property $path endpoint]] 1
    }
  }
  set count 0
  foreach name [lsort [dict keys $endpoints]] {
    set pin [get_pins $name]
    set setup [lindex [find_timing_paths -path_delay max -corner slow -to $pin] 0]
    if {$setup ne "" && [get_property $setup slack] < $eco_hold_setup_room} {
      puts "eco: $name keeps its hold, since setup has [get_property $setup slack] ps"
      continue
    }
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    incr count
    insert_buffer -net [get_nets -of_objects $pin] -load_pins $pin -buffer_cell $eco_hold_buffer \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name eco_hold_${round}_$count -net_name eco_hold_${round}_${count}_net
    puts "eco: hold buffer eco_hold_${round}_$count at $name"
  }
}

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

# The router tapers a net under a non-default rule to the default width and
# spacing at its pins, but the database keeps no mark of the taper. Read
# back, those pin connections count as full-rule wires and break the
# rule's doubled spacing to the rails and their neighbours on M1 and M2.
# Such nets are therefore routed again with the repair, and the router
# tapers them afresh.
if {[dict size $touched] > 0} {
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL" && [$net getWire] ne "NULL"} {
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
puts "eco: round $round, $changed cells new, resized or moved, [dict size $touched] nets to route again"
dict set figures [round_key cells_changed] $changed
dict set figures [round_key nets_rerouted] [dict size $touched]

# ----------------------------------------------------------------------------
# Routing of the changed nets
# ----------------------------------------------------------------------------
global_route -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt
set cells [cell_figures]
set figures [dict merge $cells $figures $cells]
dict set figures util_pct [utilization_percent]
record_figures eco $figures
write_db $build_dir/eco_repaired.odb
