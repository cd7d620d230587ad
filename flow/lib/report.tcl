# ============================================================================
# report.tcl    per-stage figures and the cell count report
# ============================================================================

set flow_stages {synth floorplan pdn place cts route eco final}

# Each stage keeps its figures as key=value pairs in its own file, and
# cells.txt is rebuilt from all of them. The summary line takes the cell
# count of every stage and the other figures of the latest.
proc record_figures {stage figures} {
  global report_dir flow_stages
  file mkdir $report_dir
  set handle [open $report_dir/figures_$stage.txt w]
  foreach {key value} $figures {
    puts $handle "$key=$value"
  }
  close $handle

  set columns {cells std_area_um2 flops scan_flops macros slvt_pct util_pct}
  set table {}
  set counts {}
  set latest {}
  foreach name $flow_stages {
    set path $report_dir/figures_$name.txt
    if {![file exists $path]} {
      continue
    }
    set values [read_figures $name]
    set row [format "%-10s" $name]
    foreach key $columns {
      append row [format " %12s" [expr {[dict exists $values $key] ? [dict get $values $key] : "-"}]]
    }
    lappend table $row
    lappend counts "${name}_cells=[dict get $values cells]"
    set latest $values
  }

  set summary [concat SUMMARY sfrm $counts]
  dict for {key value} $latest {
    if {[regexp {^(scan_flops|util_pct|slvt_pct|wns_ps_.*|tns_ps_.*)$} $key]} {
      lappend summary "$key=$value"
    }
  }

  set handle [open $report_dir/cells.txt w]
  puts $handle "# Cell counts by stage, written by the flow (flow/lib/report.tcl)"
  puts $handle [format "%-10s %12s %12s %12s %12s %12s %12s %12s" stage {*}$columns]
  foreach row $table {
    puts $handle $row
  }
  puts $handle ""
  puts $handle [join $summary " "]
  close $handle
}

# Figures of one stage as a dict. A stage whose file is missing stops the
# caller, since its figures are needed.
proc read_figures {stage} {
  global report_dir
  set path $report_dir/figures_$stage.txt
  if {![file exists $path]} {
    error "no figures of stage $stage in $path"
  }
  set figures [dict create]
  set handle [open $path]
  foreach line [split [string trim [read $handle]] "\n"] {
    if {[regexp {^([^=]+)=(.*)$} $line -> key value]} {
      dict set figures $key $value
    }
  }
  close $handle
  return $figures
}

# Share of SLVT cells among standard cells, in percent
proc slvt_percent {counts} {
  set total 0
  set slvt 0
  dict for {master count} $counts {
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavour]} {
      incr total $count
      if {$flavour eq "SL"} {
        incr slvt $count
      }
    }
  }
  if {$total == 0} {
    return 0.0
  }
  return [format %.1f [expr {100.0 * $slvt / $total}]]
}
