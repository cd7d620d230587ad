# ============================================================================
# timing.tcl    slow and fast corners and clock arrivals
# ============================================================================

# Both corners in one session, so that repair sees setup at the slow corner
# and hold at both. The macros have a typical view only, which both read.
proc load_corners {} {
  global thread_count tech_lef cell_lefs macro_lefs liberty_files macro_liberty platform_dir
  global corner fast_corner
  set_thread_count $thread_count
  source $platform_dir/liberty_suppressions.tcl
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }

  define_corners slow fast
  foreach lib [concat $liberty_files $macro_liberty] {
    read_liberty -corner slow $lib
  }
  foreach lib $liberty_files {
    set fast [string map [list _${corner}_ _${fast_corner}_] $lib]
    if {$fast eq $lib || ![file exists $fast]} {
      error "no $fast_corner view beside $lib"
    }
    read_liberty -corner fast $fast
  }
  foreach lib $macro_liberty {
    read_liberty -corner fast $lib
  }
}

# Latest rising arrival of a clock at a pin at the slow corner, in ps after
# the clock's edge at its source, or an empty string where it does not reach
proc clock_arrival {pin clock} {
  set latest ""
  foreach vertex [$pin vertices] {
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ slow \S+ (\S+) \^ \(clock prop} [$path tag] -> name] || $name ne $clock} {
        continue
      }
      set time [expr {([$path arrival] - [[sta::find_clock $clock] time rise]) * 1e12}]
      if {$latest eq "" || $time > $latest} {
        set latest $time
      }
    }
    $paths finish
  }
  return $latest
}

proc iterm_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Setup and hold per clock at each corner
proc corner_slack {} {
  set result {}
  foreach corner {slow fast} {
    foreach clock [lsort [lmap item [all_clocks] {get_name $item}]] {
      set setup -
      set tns 0.0
      set hold -
      set paths [find_timing_paths -path_group $clock -path_delay max -corner $corner \
                   -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
      if {[llength $paths] > 0} {
        set setup [format %.1f [get_property [lindex $paths 0] slack]]
        foreach path $paths {
          set slack [get_property $path slack]
          if {$slack >= 0} {
            break
          }
          set tns [expr {$tns + $slack}]
        }
      }
      set paths [find_timing_paths -path_group $clock -path_delay min -corner $corner \
                   -group_path_count 1 -sort_by_slack]
      if {[llength $paths] > 0} {
        set hold [format %.1f [get_property [lindex $paths 0] slack]]
      }
      lappend result $corner $clock $setup [format %.1f $tns] $hold
    }
  }
  return $result
}

# Hold repair with the delay cells lifted from the excluded cells for its
# own run only. The setup repair must never pick them as buffers.
proc repair_hold {args} {
  global repair_hold_cells dont_use_cells
  unset_dont_use $repair_hold_cells
  repair_timing -hold {*}$args
  set_dont_use $dont_use_cells
}
