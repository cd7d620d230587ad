# ============================================================================
# check_constraints.tcl    flow constraints against the placed netlist
# ============================================================================

source flow/config.tcl
source flow/lib/report.tcl
source flow/lib/common.tcl

set passed 0
set failed 0
proc check {name ok detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts [format "PASS  %-24s %s" $name $detail]
  } else {
    incr failed
    puts [format "FAIL  %-24s %s" $name $detail]
  }
}

load_libraries
read_db $::env(CHECK_ODB)

# ----------------------------------------------------------------------------
# Names that match nothing
# ----------------------------------------------------------------------------
if {[llength $sdc_files] == 0} {
  check sdc_read 0 "no SDC given"
} else {
  set result [catch {tee -variable messages -quiet {load_timing}} error_text]
  set unmatched {}
  foreach line [split $messages "\n"] {
    if {[regexp {not found|no valid objects|not allowed|\[ERROR} $line]} {
      lappend unmatched [string trim $line]
    }
  }
  check sdc_read [expr {$result == 0}] [expr {$result ? $error_text : "read $sdc_files"}]
  check sdc_names [expr {[llength $unmatched] == 0}] \
    "[llength $unmatched] names or objects that match nothing [lrange $unmatched 0 3]"
}

# ----------------------------------------------------------------------------
# Exceptions that match no path
# ----------------------------------------------------------------------------

# Each exception is replayed as a path search with its own -from, -through
# and -to lists, after the constraints have set their variables.
proc exception_paths {command args} {
  set search {}
  set delay min_max
  set unconstrained 0
  for {set index 0} {$index < [llength $args]} {incr index} {
    set word [lindex $args $index]
    switch -glob -- $word {
      -from - -to - -through - -rise_from - -fall_from - -rise_to - -fall_to - -rise_through - -fall_through {
        incr index
        lappend search $word [lindex $args $index]
      }
      -hold { set delay min }
      -setup { set delay max }
      default {}
    }
  }
  # A hold-only false path leaves the setup paths timed, and a full false
  # path leaves them unconstrained.
  if {$command eq "set_max_delay"} {
    set delay max
  } elseif {$command eq "set_min_delay"} {
    set delay min
  } elseif {$command eq "set_false_path"} {
    if {$delay eq "min"} {
      set delay max
    } elseif {$delay eq "max"} {
      set delay min
    } else {
      set delay max
      set unconstrained 1
    }
  }
  set options [list -path_delay $delay -group_path_count 1 {*}$search]
  if {$unconstrained} {
    lappend options -unconstrained
  }
  return [llength [find_timing_paths {*}$options]]
}

set sources {}
foreach sdc $sdc_files {
  lappend sources $sdc
  set handle [open $sdc]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*source\s.*\s(\S+\.sdc)\]?\s*$} $line -> included]} {
      lappend sources [file join [file dirname $sdc] [file tail $included]]
    }
  }
  close $handle
}

set exceptions 0
set empty {}
foreach sdc [lsort -unique $sources] {
  set handle [open $sdc]
  set text [string map [list "\\\n" " "] [read $handle]]
  close $handle
  foreach line [split $text "\n"] {
    if {![regexp {^\s*(set_false_path|set_max_delay|set_min_delay|set_multicycle_path)\s} $line -> command]} {
      continue
    }
    incr exceptions
    set probe [regsub {^\s*\S+} $line "exception_paths $command"]
    if {[catch {uplevel #0 $probe} count] || $count == 0} {
      lappend empty "[file tail $sdc]: [string trim $line]"
    }
  }
}
check sdc_exceptions [expr {[llength $empty] == 0}] \
  "[expr {$exceptions - [llength $empty]}] of $exceptions exceptions match a path [lrange $empty 0 2]"

# ----------------------------------------------------------------------------
# Endpoints and clocks
# ----------------------------------------------------------------------------
set report $report_dir/check_constraints_setup.rpt
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks > $report
set handle [open $report]
set text [read $handle]
close $handle

# Spare flops have their clock tied low, and the report lists their clock
# pins among the unclocked ones.
set counts [dict create unconstrained 0 unclocked 0 loops 0 generated 0]
set section ""
set spare_clocks 0
foreach line [split $text "\n"] {
  if {![regexp {^\s} $line]} {
    set section ""
  }
  if {[regexp {There (?:are|is) ([0-9]+) unconstrained endpoints?} $line -> count]} {
    dict set counts unconstrained $count
  }
  if {[regexp {There (?:are|is) ([0-9]+) unclocked register} $line -> count]} {
    dict set counts unclocked $count
    set section unclocked
  }
  if {$section eq "unclocked" && [regexp "^\\s+${spare_prefix}_c\[0-9\]+_\[a-z\]+_\[0-9\]+/CLK\$" $line]} {
    incr spare_clocks
  }
  if {[regexp {There (?:are|is) ([0-9]+) combinational loops?} $line -> count]} {
    dict set counts loops $count
  }
  if {[regexp {generated clock} $line]} {
    dict incr counts generated
  }
}
check unconstrained_endpoints [expr {[dict get $counts unconstrained] == 0}] \
  "[dict get $counts unconstrained] endpoints without a constraint, listed in $report"
check unclocked_registers [expr {[dict get $counts unclocked] == $spare_clocks}] \
  "[expr {[dict get $counts unclocked] - $spare_clocks}] registers without a clock, and $spare_clocks spare flops"
check timing_loops [expr {[dict get $counts loops] == 0}] "[dict get $counts loops] combinational loops"
check generated_clocks [expr {[dict get $counts generated] == 0}] "[dict get $counts generated] generated clock problems"

set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
check clocks [expr {[llength $clocks] > 0}] "clocks $clocks"

puts "check_constraints: $passed passed, $failed failed"
if {$failed > 0} {
  exit 1
}
