# ============================================================================
# clock_estimate.tcl    clock insertion and skew per domain in one mode
# ============================================================================

source flow/config.tcl
source flow/lib/report.tcl
source flow/lib/common.tcl
source flow/scan.tcl

set mode $::env(CHECK_MODE)
set gate [expr {[info exists ::env(CHECK_GATE)] && $::env(CHECK_GATE)}]

load_libraries
read_db $::env(CHECK_ODB)

# The mode's own constraints, with the tree's latencies propagated
set sdc_files [dict get $cts_modes $mode]
load_timing

# OpenSTA passes no rising edge through a clock gate whose test enable is
# held at 1, so scan_en, which carries no clock itself, is left free here.
unset_case_analysis [get_ports $scan_enable_port]
set_propagated_clock [all_clocks]

# A routed layout is read with its extracted wires, a placed one estimated.
if {[info exists ::env(CHECK_SPEF)]} {
  read_spef $::env(CHECK_SPEF)
} else {
  estimate_parasitics -placement
}

# Latest arrival of a rising clock edge at a pin, per clock, in ps after the
# clock's edge at its source
proc rising_arrivals {pin} {
  set found {}
  foreach vertex [$pin vertices] {
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock (?:prop|ideal)\)} [$path tag] -> clock]} {
        continue
      }
      set time [expr {([$path arrival] - [[sta::find_clock $clock] time rise]) * 1e12}]
      if {![dict exists $found $clock] || $time > [dict get $found $clock]} {
        dict set found $clock $time
      }
    }
    $paths finish
  }
  return $found
}

sta::worst_slack_cmd max

# Insertion is counted from the clock port, so the external driver's own
# delay stays outside.
set port_arrival [dict create]
foreach clock [all_clocks] {
  set name [get_name $clock]
  foreach source [get_property $clock sources] {
    set arrivals [rising_arrivals $source]
    if {[dict exists $arrivals $name]} {
      dict set port_arrival $name [dict get $arrivals $name]
    }
  }
}

# Every flop and every macro clock pin is a sink. Controller flops run on
# the port clock ahead of the controller and are reported apart.
set block [ord::get_db_block]
set sinks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] in {clk wclk rclk}} {
        lappend sinks $iterm
      }
    }
  } elseif {[regexp {^(DFF|SDF)} [$master getName]]} {
    lappend sinks [$inst findITerm CLK]
  }
}

set groups [dict create]
set macro_groups [dict create]
set latest [dict create]
foreach iterm $sinks {
  set domain [scan_domain $iterm]
  if {$domain eq ""} {
    set domain controller
  }
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  dict for {clock time} [rising_arrivals $pin] {
    if {[dict exists $port_arrival $clock]} {
      set time [expr {$time - [dict get $port_arrival $clock]}]
    }
    set key [list $clock $domain]
    dict lappend groups $key $time
    if {[[[$iterm getInst] getMaster] isBlock]} {
      dict lappend macro_groups $key $time
    }
    if {![dict exists $latest $key] || $time > [lindex [dict get $latest $key] 0]} {
      dict set latest $key [list $time [get_full_name $pin]]
    }
  }
}

set over 0
puts [format "%-8s %-10s %-10s %7s %9s %9s %9s %9s" mode clock domain sinks min_ps mean_ps max_ps skew_ps]
foreach key [lsort [dict keys $groups]] {
  lassign $key clock domain
  set times [dict get $groups $key]
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set skew [expr {$high - $low}]
  set verdict ""
  if {$domain ne "controller" && ($high > $limit_insertion_ps || $skew > $limit_skew_ps)} {
    set verdict [expr {$gate ? "OVER" : "over (estimate)"}]
    incr over
  }
  puts [format "%-8s %-10s %-10s %7d %9.1f %9.1f %9.1f %9.1f  %s" $mode $clock $domain [llength $times] \
    $low $mean $high $skew $verdict]
}
# Macro clock pins apart, for information: they count in their domain above.
foreach key [lsort [dict keys $macro_groups]] {
  lassign $key clock domain
  set times [dict get $macro_groups $key]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts [format "%-8s %-10s %-10s %7d %9.1f %9.1f %9.1f %9.1f  macro pins" $mode $clock $domain [llength $times] \
    [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times] \
    [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]]
}
foreach key [lsort [dict keys $latest]] {
  puts [format "latest   %-10s %-10s %s" {*}$key [lindex [dict get $latest $key] 1]]
}
puts [format "clock_estimate: mode %s, %d domains over %d ps insertion or %d ps skew" $mode $over \
  $limit_insertion_ps $limit_skew_ps]
if {$gate && $over > 0} {
  exit 1
}
