# ============================================================================
# route.tcl    detailed routing of the changed nets and filler
# ============================================================================

source eco/config.tcl
source flow/lib/report.tcl
source flow/lib/common.tcl
source eco/lib.tcl

load_libraries
read_db $build_dir/eco_placed.odb
set_thread_count $route_threads
set_routing_layers -signal $route_min_layer-$route_max_layer -clock $route_clock_min-$route_clock_max
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Nets to route
# ----------------------------------------------------------------------------

# The changed nets lost their wires on import. Nets under a non-default
# rule are routed again as well: read back, the router takes its own
# tapers at their pins for full-rule wires that break the rule's spacing.
set unrouted {}
set tapered {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
      lappend unrouted [$net getName]
    }
  } elseif {[$net getNonDefaultRule] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    lappend tapered [$net getName]
  }
}
puts "route: [llength $unrouted] changed nets and [llength $tapered] nets under a non-default rule to route"

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

# The options of the route stage. A pin without an access point
# (DRT-1231) stops the stage with the pins and nets named, since the cause
# is not known.
utl::teeStringBegin
set failed [catch {
  detailed_route -output_drc $report_dir/eco_drc.rpt -droute_end_iter $route_end_iteration \
    -drc_report_iter_step 10 -verbose 1
} message]
set output [utl::teeStringEnd]
if {$failed} {
  foreach {match pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $output] {
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 $slash-1]]
    set net [[$inst findITerm [string range $pin $slash+1 end]] getNet]
    puts "route: $pin has no access point, net [$net getName],\
      [expr {[$net getWire] eq "NULL" ? "unrouted" : "routed"}], [llength [$net getGuides]] guides"
  }
  error "detailed routing failed: $message"
}
if {![file exists $report_dir/eco_drc.rpt]} {
  error "detailed routing wrote no violation report"
}
set handle [open $report_dir/eco_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $handle]]
close $handle

set missing {}
foreach name [concat $unrouted $tapered] {
  if {[[$block findNet $name] getWire] eq "NULL"} {
    lappend missing $name
  }
}

# ----------------------------------------------------------------------------
# Filler
# ----------------------------------------------------------------------------
filler_placement $fill_cells
check_placement -verbose -report_file_name $report_dir/eco_check_placement.rpt

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
set figures [read_figures eco]
dict set figures eco_nets_routed [expr {[llength $unrouted] + [llength $tapered]}]
dict set figures eco_nets_tapered [llength $tapered]
dict set figures drc_count $violations
dict set figures util_pct [utilization_percent]
record_figures eco $figures
foreach {key value} $figures {
  puts [format "route: %-28s %s" $key $value]
}

write_stage eco
if {[llength $missing] > 0} {
  error "[llength $missing] nets have no wires after routing: [lrange $missing 0 9]"
}
if {$violations > 0} {
  error "$violations routing violations remain"
}
