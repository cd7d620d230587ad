# ============================================================================
# views_timing.tcl    worst slacks of the hand-off views in OpenSTA
# ============================================================================

source flow/config.tcl
source flow/lib/views.tcl

set view_corner $::env(VIEW_CORNER)
set view_mode   $::env(VIEW_MODE)
set result_file $::env(VIEW_RESULT)

# ----------------------------------------------------------------------------
# Netlist, parasitics and constraints as handed over
# ----------------------------------------------------------------------------

foreach lib [view_liberty_files $view_corner] {
  read_liberty $lib
}
read_verilog [view_file netlist]
link_design $design_top
read_spef [view_file spef "" $view_corner]

# The file must stand alone. A constraint that matches nothing is only a
# warning in OpenSTA, so every message while it is read counts as a failure.
set sdc_file [view_file sdc $view_mode $view_corner]
set handle [open $sdc_file]
set sdc_text [read $handle]
close $handle
if {[regexp -line {^\s*(source|read_sdc|include)\s.*$|at_mean_arrival|-reference_pin} $sdc_text found]} {
  error "views: $sdc_file does not stand alone: $found"
}
sta::redirect_string_begin
set failed [catch {read_sdc $sdc_file} message]
set messages [sta::redirect_string_end]
puts -nonewline $messages
if {$failed} {
  error "views: $sdc_file cannot be read: $message"
}
if {[regexp -line {^(Warning|Error).*$} $messages line]} {
  error "views: $sdc_file read with a message: $line"
}

# ----------------------------------------------------------------------------
# Worst slacks
# ----------------------------------------------------------------------------

# Recovery, removal and clock gate checks are tool settings, not SDC, and
# the block is signed off with both.
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]
report_checks -path_delay max -digits 1 -format full_clock_expanded
report_checks -path_delay min -digits 1 -format full_clock_expanded

# Worst slack of the paths from each input and to each output that is not
# a clock, for the port tables
set handle [open [file rootname $result_file]_ports.txt w]
foreach port [get_ports *] {
  if {[sta::is_clock [sta::get_port_pin_error port $port]]} {
    continue
  }
  set direction [get_property $port direction]
  set side_option [expr {$direction eq "input" ? "-from" : "-to"}]
  set slacks {}
  foreach side {max min} {
    set worst ""
    foreach path [find_timing_paths $side_option $port -path_delay $side -group_path_count 1] {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
    lappend slacks [expr {$worst eq "" ? "-" : [format %.3f $worst]}]
  }
  puts $handle "[get_full_name $port] $direction $slacks"
}
close $handle

set handle [open $result_file w]
puts $handle [format "%s %s %.3f %.3f" $view_mode $view_corner $setup $hold]
close $handle
puts [format "views: %s at %s, setup %.3f ps, hold %.3f ps" $view_mode $view_corner $setup $hold]
