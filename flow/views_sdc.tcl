# ============================================================================
# views_sdc.tcl    standalone constraints of one mode at one corner
# ============================================================================

source flow/config.tcl
source flow/lib/common.tcl
source flow/lib/views.tcl

set view_corner $::env(VIEW_CORNER)
set view_mode   $::env(VIEW_MODE)
set source_sdc  constraints/$view_mode.sdc
file mkdir $view_dir $view_work_dir

load_view_libraries $view_corner
read_db $build_dir/final.odb

# ----------------------------------------------------------------------------
# Mode constraints on the extracted layout
# ----------------------------------------------------------------------------

# The port budgets count from the mean clock arrival at the registers, so
# the wires are read before the constraints.
read_spef $build_dir/final.spef
set ::clock_tree_built 1
read_sdc $source_sdc
set_propagated_clock [all_clocks]
sta::worst_slack_cmd max

set raw_sdc $view_work_dir/${view_mode}_${view_corner}.raw.sdc
write_sdc -no_timestamp -digits 6 $raw_sdc

# ----------------------------------------------------------------------------
# Port delays as numbers
# ----------------------------------------------------------------------------

# Clock arrival at a register pin, in ps after the clock's rising edge at
# its port, early (min) or late (max), as OpenSTA adds it to a delay that
# names the pin as its reference.
proc reference_arrival {pin_name clock side} {
  set pin [get_pins $pin_name]
  if {[llength $pin] != 1} {
    error "views: reference pin $pin_name not found"
  }
  set found ""
  foreach vertex [$pin vertices] {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop} [$path tag] -> name edge] || $name ne $clock} {
        continue
      }
      if {$edge ne "^"} {
        error "views: $pin_name takes the falling edge of $clock"
      }
      set time [sta::time_sta_ui [expr {[$path arrival] - [[sta::find_clock $clock] time rise]}]]
      if {$found eq "" || ($side eq "max" && $time > $found) || ($side eq "min" && $time < $found)} {
        set found $time
      }
    }
    $paths finish
  }
  if {$found eq ""} {
    error "views: $clock does not reach the reference pin $pin_name"
  }
  return $found
}

# An input arrives the reference arrival after its delay. An output is
# captured at the reference arrival, so its delay shrinks by that much.
# A line without -min or -max holds both, and is written as two.
proc resolve_delay {line} {
  if {![regexp {^(set_input_delay|set_output_delay) (\S+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\] (\[get_ports .*\])$} \
          $line -> command delay options pin ports]} {
    error "views: cannot read the delay line: $line"
  }
  if {![regexp {^-clock \[get_clocks \{([^\}]+)\}\]( -rise| -fall)?( -min| -max)? -add_delay$} $options -> clock edge side]} {
    error "views: unexpected options in the delay line: $line"
  }
  set sides [expr {$side eq "" ? {min max} : [string trim $side " -"]}]
  set lines {}
  foreach side $sides {
    set arrival [reference_arrival $pin $clock $side]
    set value [expr {$command eq "set_input_delay" ? $delay + $arrival : $delay - $arrival}]
    lappend lines [format "%s %.3f -clock \[get_clocks {%s}\]%s -%s -add_delay %s" \
                     $command $value $clock $edge $side $ports]
  }
  return $lines
}

set handle [open $raw_sdc]
set raw_lines [split [read $handle] "\n"]
close $handle

set output_lines {}
set resolved 0
foreach line $raw_lines {
  if {[regexp {^set_(input|output)_delay .*-reference_pin} $line]} {
    lappend output_lines {*}[resolve_delay $line]
    incr resolved
  } elseif {[regexp {^#|^current_design|^$} $line]} {
    continue
  } else {
    lappend output_lines $line
  }
}

# ----------------------------------------------------------------------------
# Standalone file
# ----------------------------------------------------------------------------

set sdc_file [view_file sdc $view_mode $view_corner]
set handle [open $sdc_file.tmp w]
puts $handle "# [string repeat = 76]"
puts $handle "# [file tail $sdc_file]    $view_mode mode of $design_top at $view_corner, ports resolved"
puts $handle "# [string repeat = 76]"
puts $handle "# Units are ps and fF."
puts $handle ""
puts $handle "current_design $design_top"
puts $handle "set_operating_conditions -analysis_type on_chip_variation"
puts $handle ""
foreach line $output_lines {
  puts $handle $line
}
close $handle

set handle [open $sdc_file.tmp]
set sdc_text [read $handle]
close $handle
if {[regexp -line {^\s*(source|read_sdc|include)\s.*$|at_mean_arrival|-reference_pin} $sdc_text found]} {
  error "views: $sdc_file does not stand alone: $found"
}
file rename -force $sdc_file.tmp $sdc_file
puts "views: $sdc_file, $resolved port delays resolved from $source_sdc"
