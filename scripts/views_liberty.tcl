# ============================================================================
# views_liberty.tcl    timing models read back in OpenSTA
# ============================================================================

source flow/config.tcl
source flow/lib/views.tcl

set corners $::env(VIEW_CORNERS)

# Ports of the database, from the pin dump, supplies by their kind
set ports {}
set handle [open $view_work_dir/pins.txt]
foreach line [split [read $handle] "\n"] {
  if {[lindex $line 0] eq "port"} {
    lassign $line - - name direction kind
    dict set ports $name [expr {$kind in {power ground} ? $kind : $direction}]
  }
}
close $handle
if {[dict size $ports] == 0} {
  error "views: no ports in $view_work_dir/pins.txt"
}

# ----------------------------------------------------------------------------
# Each corner's model
# ----------------------------------------------------------------------------

set faults 0
foreach view_corner $corners {
  set lib_file [view_file liberty "" $view_corner]
  if {[catch {read_liberty $lib_file} message]} {
    error "views: OpenSTA cannot read $lib_file: $message"
  }
  set cell [get_lib_cells -quiet ${design_top}_${view_corner}/$design_top]
  if {[llength $cell] != 1} {
    error "views: $lib_file holds no cell $design_top"
  }

  # Bus members of the model, one name a bit
  set model_ports {}
  set iterator [$cell liberty_port_iterator]
  while {[$iterator has_next]} {
    set port [$iterator next]
    if {[$port is_bus]} {
      set members [$port member_iterator]
      while {[$members has_next]} {
        set member [$members next]
        dict set model_ports [$member bus_name] [sta::liberty_port_direction $member]
      }
      $members finish
    } else {
      dict set model_ports [$port bus_name] [sta::liberty_port_direction $port]
    }
  }
  $iterator finish

  foreach name [lsort [dict keys $ports]] {
    if {![dict exists $model_ports $name]} {
      puts "views: $lib_file lacks port $name"
      incr faults
    } elseif {[dict get $model_ports $name] ne [dict get $ports $name]} {
      puts "views: $lib_file has $name as [dict get $model_ports $name], the database as [dict get $ports $name]"
      incr faults
    }
  }
  foreach name [lsort [dict keys $model_ports]] {
    if {![dict exists $ports $name]} {
      puts "views: $lib_file has port $name, which the database lacks"
      incr faults
    }
  }

  set arcs 0
  foreach arc_set [$cell timing_arc_sets] {
    incr arcs [llength [$arc_set timing_arcs]]
  }
  if {$arcs == 0} {
    puts "views: $lib_file has no timing arcs"
    incr faults
  }
  puts "views: $lib_file read, [dict size $model_ports] ports, $arcs timing arcs"
}

if {$faults > 0} {
  error "views: $faults faults in the timing models"
}
