# ============================================================================
# timing.tcl    setup and hold of one mode on extracted wires
# ============================================================================

source eco/config.tcl
source flow/lib/common.tcl
source flow/lib/timing.tcl
source eco/lib.tcl

set mode   $::env(ECO_MODE)
set odb    $::env(ECO_TIMING_ODB)
set spef   $::env(ECO_TIMING_SPEF)
set result $::env(ECO_TIMING_RESULT)

load_corners
read_db $odb
set ::clock_tree_built 1

# The mode's own constraints, with the tree's latencies propagated
set sdc_files [dict get $cts_modes $mode]
load_timing
set_propagated_clock [all_clocks]
read_spef -corner slow $spef
read_spef -corner fast $spef

set handle [open $result.tmp w]
puts $handle [format "%-8s %-6s %-10s %9s %9s %9s" mode corner clock setup_ps tns_ps hold_ps]
foreach {corner clock setup tns hold} [corner_slack] {
  puts $handle [format "%-8s %-6s %-10s %9s %9s %9s" $mode $corner $clock $setup $tns $hold]
}
close $handle
file rename -force $result.tmp $result

# Endpoints of the ECO: the data and scan inputs of its registers and the
# scan input that each new register now drives
source $build_dir/eco_cone.tcl
set block [ord::get_db_block]
set endpoints {}
foreach entry $cone_registers {
  lassign $entry name kind
  set inst [find_inst $block $name]
  if {$inst eq "NULL"} {
    continue
  }
  lappend endpoints [$inst findITerm D] [$inst findITerm SI]
  if {$kind eq "new"} {
    foreach iterm [[[$inst findITerm QN] getNet] getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend endpoints $iterm
      }
    }
  }
}
set handle [open [file rootname $result]_endpoints.txt w]
puts $handle [format "%-8s %-34s %11s %11s %11s" mode endpoint setup_slow hold_slow hold_fast]
foreach iterm $endpoints {
  set pin [iterm_pin $iterm]
  set row {}
  foreach {delay corner} {max slow min slow min fast} {
    set path [lindex [find_timing_paths -to $pin -path_delay $delay -corner $corner] 0]
    lappend row [expr {$path eq "" ? "-" : [format %.1f [get_property $path slack]]}]
  }
  puts $handle [format "%-8s %-34s %11s %11s %11s" $mode [get_full_name $pin] {*}$row]
}
close $handle

set report [file rootname $result]
report_checks -path_delay max -corner slow -group_path_count 3 -format full_clock_expanded -digits 1 \
  > ${report}_setup_paths.rpt
report_checks -path_delay min -corner fast -group_path_count 3 -format full_clock_expanded -digits 1 \
  > ${report}_hold_paths.rpt
