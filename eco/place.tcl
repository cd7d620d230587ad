# ============================================================================
# place.tcl    new cells into free sites beside their fan-in
# ============================================================================

source eco/config.tcl
source flow/lib/report.tcl
source flow/lib/common.tcl
source eco/lib.tcl

load_libraries
read_db $build_dir/eco_import.odb
source $build_dir/eco_cone.tcl

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Centre of a placed cell in um
proc centre {inst} {
  global dbu
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# ----------------------------------------------------------------------------
# New cells
# ----------------------------------------------------------------------------

# Every cell without a place is new.
set new {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    lappend new $inst
  }
}
set expected [expr {[llength $cone_cells] + [llength [lsearch -all -index 1 $cone_registers new]]}]
if {[llength $new] != $expected} {
  error "[llength $new] unplaced cells, the cone file gives $expected new ones"
}

# ----------------------------------------------------------------------------
# Global routing from here on
# ----------------------------------------------------------------------------

# The incremental router routes again only the nets whose pins have moved
# to another routing cell since it started, and it needs every cell placed
# to start. The new cells therefore wait at the core origin until it has
# started, so that each of their nets counts as changed once they take
# their places. Fill comes out and goes back after detailed routing.
set_thread_count $route_threads
set_routing_layers -signal $route_min_layer-$route_max_layer -clock $route_clock_min-$route_clock_max
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
remove_fillers
set core [$block getCoreArea]
foreach inst $new {
  $inst setLocation [$core xMin] [$core yMin]
  $inst setPlacementStatus PLACED
}
global_route -start_incremental

# ----------------------------------------------------------------------------
# Seeds
# ----------------------------------------------------------------------------

# A new register starts on its sibling, whose clock leaf it shares. Each
# other new cell moves in turn to the mean of the cells that drive its
# inputs and of those that its outputs drive.
set seeds [dict create]
foreach inst $new {
  set name [plain_name $inst]
  if {[dict exists $eco_siblings $name]} {
    dict set seeds $name [centre [find_inst $block [dict get $eco_siblings $name]]]
  }
}

for {set pass 0} {$pass < $eco_seed_passes} {incr pass} {
  foreach inst $new {
    set name [plain_name $inst]
    if {[dict exists $eco_siblings $name]} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      foreach other [$net getITerms] {
        if {[$other getInst] eq $inst || [$iterm isInputSignal] != [$other isOutputSignal]} {
          continue
        }
        set neighbour [$other getInst]
        set key [plain_name $neighbour]
        if {[dict exists $seeds $key]} {
          lassign [dict get $seeds $key] x y
        } elseif {$neighbour ni $new} {
          lassign [centre $neighbour] x y
        } else {
          continue
        }
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs] > 0} {
      dict set seeds $name [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
                                 [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    }
  }
}

foreach inst $new {
  set name [plain_name $inst]
  if {![dict exists $seeds $name]} {
    error "new cell $name connects to no placed cell"
  }
  lassign [dict get $seeds $name] x y
  set master [$inst getMaster]
  $inst setLocation [expr {round($x * $dbu - [$master getWidth] / 2.0)}] \
                    [expr {round($y * $dbu - [$master getHeight] / 2.0)}]
  $inst setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------

# Every base cell is locked, so that legalization moves the new cells only,
# each with a free site on either side for the pin access of its
# neighbours.
set_placement_padding -instances [lmap inst $new {get_cells [$inst getName]}] \
  -left $eco_padding -right $eco_padding
set locked {}
foreach inst [$block getInsts] {
  if {$inst ni $new && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose -report_file_name $report_dir/eco_check_placement.rpt

# ----------------------------------------------------------------------------
# Global routes of the changed nets
# ----------------------------------------------------------------------------
global_route -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt -verbose

# Nets that only lost pins keep the guides of the base layout, which still
# cover their remaining pins. Every pin of a net without wires must touch
# one of its guides.
proc pin_guided {guides box} {
  foreach guide $guides {
    set area [$guide getBox]
    if {[$box xMin] <= [$area xMax] && [$box xMax] >= [$area xMin]
        && [$box yMin] <= [$area yMax] && [$box yMax] >= [$area yMin]} {
      return 1
    }
  }
  return 0
}

set unrouted 0
set unguided {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL"
      || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  incr unrouted
  set guides [$net getGuides]
  foreach iterm [$net getITerms] {
    if {![pin_guided $guides [$iterm getBBox]]} {
      lappend unguided "[plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]"
    }
  }
  foreach bterm [$net getBTerms] {
    if {![pin_guided $guides [$bterm getBBox]]} {
      lappend unguided [$bterm getName]
    }
  }
}
if {[llength $unguided] > 0} {
  error "[llength $unguided] pins of the nets to route lie in no guide: [lrange $unguided 0 9]"
}

# ----------------------------------------------------------------------------
# Displacement
# ----------------------------------------------------------------------------
set handle [open $report_dir/eco_placement.txt w]
puts $handle "# New cells from seed to legal site, written by eco/place.tcl"
puts $handle [format "%-28s %-24s %9s %9s %7s" instance master x_um y_um moved_um]
set total 0.0
set largest 0.0
foreach inst $new {
  set name [plain_name $inst]
  lassign [dict get $seeds $name] x0 y0
  lassign [centre $inst] x y
  set moved [expr {abs($x - $x0) + abs($y - $y0)}]
  set total [expr {$total + $moved}]
  set largest [expr {max($largest, $moved)}]
  puts $handle [format "%-28s %-24s %9.3f %9.3f %7.2f" $name [[$inst getMaster] getName] $x $y $moved]
}
close $handle

set figures [read_figures eco]
dict set figures eco_cells_placed [llength $new]
dict set figures eco_nets_to_route $unrouted
dict set figures eco_displacement_mean_um [format %.2f [expr {$total / [llength $new]}]]
dict set figures eco_displacement_max_um [format %.2f $largest]
record_figures eco $figures
puts "place: [llength $new] cells placed, mean displacement [dict get $figures eco_displacement_mean_um] um,\
  largest [dict get $figures eco_displacement_max_um] um"

if {$largest > $eco_displacement_limit} {
  error "a new cell moved [format %.2f $largest] um from its seed, more than $eco_displacement_limit um"
}
write_stage eco_placed
