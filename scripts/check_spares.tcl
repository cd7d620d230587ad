# ============================================================================
# check_spares.tcl    spare clusters, their reach, contents and ties
# ============================================================================

source flow/config.tcl
source flow/lib/report.tcl
source flow/lib/common.tcl
source flow/scan.tcl

set passed 0
set failed 0
proc check {name ok detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts [format "PASS  %-22s %s" $name $detail]
  } else {
    incr failed
    puts [format "FAIL  %-22s %s" $name $detail]
  }
}

proc finish {} {
  global passed failed
  puts "check_spares: $passed passed, $failed failed"
  if {$failed > 0 || $passed == 0} {
    exit 1
  }
  exit 0
}

set placed [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : ""}]
set order_file [expr {[info exists ::env(CHECK_ORDER)] ? $::env(CHECK_ORDER) \
                        : "[file rootname $scan_parity_file]_order.txt"}]
if {$placed eq "" || ![file exists $placed]} {
  check database 0 "no database at '$placed' (CHECK_ODB)"
  finish
}
load_libraries
read_db $placed
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

proc centre {inst} {
  global dbu
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc driver_master {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[[$iterm getInst] getMaster] getName]
    }
  }
  return ""
}

# ----------------------------------------------------------------------------
# Clusters
# ----------------------------------------------------------------------------
set kinds [dict create tie [list $spare_tie 1]]
foreach {kind master count} $spare_cells {
  dict set kinds $kind [list $master $count]
}

set clusters [dict create]
set strays {}
set logic {}
set placed_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![is_logic_cell $master]} {
    continue
  }
  incr placed_cells
  set name [plain_name $inst]
  if {[regexp "^${spare_prefix}_(c\[0-9\]+)_(\[a-z\]+)_(\[0-9\]+)\$" $name -> cluster kind index]} {
    dict lappend clusters $cluster [list $inst $kind]
  } elseif {[string match "${spare_prefix}_*" $name]} {
    lappend strays $name
  } else {
    lappend logic $inst
  }
}
check clusters_found [expr {[dict size $clusters] > 0 && [llength $strays] == 0}] \
  "[dict size $clusters] clusters, [llength $strays] cells with the prefix but no cluster name [lrange $strays 0 3]"
if {[dict size $clusters] == 0} {
  finish
}

# Centre, contents and spread of each cluster
set centres [dict create]
set lacking {}
set wrong_master {}
set spare_count 0
set tie_count 0
set header [format "%-8s %8s %8s" cluster x_um y_um]
foreach kind [dict keys $kinds] {
  append header [format " %5s" $kind]
}
append header [format " %9s" spread_um]
puts $header
foreach cluster [lsort -dictionary [dict keys $clusters]] {
  set members [dict get $clusters $cluster]
  set sum_x 0.0
  set sum_y 0.0
  set counts [dict create]
  foreach member $members {
    lassign $member inst kind
    lassign [centre $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    dict incr counts $kind
    if {![dict exists $kinds $kind]} {
      lappend wrong_master "[plain_name $inst] of no listed kind"
    } elseif {[[$inst getMaster] getName] ne [lindex [dict get $kinds $kind] 0]} {
      lappend wrong_master "[plain_name $inst] is a [[$inst getMaster] getName]"
    }
    if {$kind eq "tie"} {
      incr tie_count
    } else {
      incr spare_count
    }
  }
  set cx [expr {$sum_x / [llength $members]}]
  set cy [expr {$sum_y / [llength $members]}]
  dict set centres $cluster [list $cx $cy]
  set spread 0.0
  foreach member $members {
    lassign [centre [lindex $member 0]] x y
    set spread [expr {max($spread, hypot($x - $cx, $y - $cy))}]
  }
  set row [format "%-8s %8.2f %8.2f" $cluster $cx $cy]
  dict for {kind wanted} $kinds {
    set count [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
    append row [format " %5d" $count]
    if {$count < [lindex $wanted 1]} {
      lappend lacking "$cluster has $count $kind of [lindex $wanted 1]"
    }
  }
  puts [format "%s %9.2f" $row $spread]
}
check cluster_contents [expr {[llength $lacking] == 0}] \
  "every cluster holds [join [lmap {kind wanted} $kinds {format "%d %s" [lindex $wanted 1] $kind}] {, }] [join [lrange $lacking 0 3] {, }]"
check cluster_masters [expr {[llength $wrong_master] == 0}] \
  "every spare is the master of its kind [lrange $wrong_master 0 3]"
check spare_share 1 [format "%d spare cells and %d ties in %d clusters, %.2f%% of %d placed cells" \
  $spare_count $tie_count [dict size $clusters] [expr {100.0 * $spare_count / $placed_cells}] $placed_cells]

# ----------------------------------------------------------------------------
# Reach from the logic
# ----------------------------------------------------------------------------

# Euclidean distance from each logic cell's centre to the nearest cluster
# centre
set farthest 0.0
set farthest_cell ""
set beyond 0
foreach inst $logic {
  lassign [centre $inst] x y
  set nearest 1e12
  set nearest_cluster ""
  dict for {cluster point} $centres {
    lassign $point cx cy
    set distance [expr {hypot($x - $cx, $y - $cy)}]
    if {$distance < $nearest} {
      set nearest $distance
      set nearest_cluster $cluster
    }
  }
  if {$nearest > $spare_distance} {
    incr beyond
  }
  if {$nearest > $farthest} {
    set farthest $nearest
    set farthest_cell [format "%s at (%.2f, %.2f) from %s" [plain_name $inst] $x $y $nearest_cluster]
  }
}
check logic_reach [expr {$beyond == 0 && [llength $logic] > 0}] \
  [format "%d logic cells, farthest %.2f um from a cluster centre (limit %.1f), %d beyond: %s" \
     [llength $logic] $farthest $spare_distance $beyond $farthest_cell]

# ----------------------------------------------------------------------------
# Tie-offs, open outputs and protection
# ----------------------------------------------------------------------------
set untied {}
set driving {}
set unprotected {}
set unplaced {}
set clocked {}
set flops 0
dict for {cluster members} $clusters {
  foreach member $members {
    lassign $member inst kind
    set name [plain_name $inst]
    if {![$inst isDoNotTouch]} {
      lappend unprotected $name
    }
    if {[$inst getPlacementStatus] ne "PLACED"} {
      lappend unplaced "$name [$inst getPlacementStatus]"
    }
    if {$kind eq "tie"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if {[$iterm isInputSignal]} {
        if {$net eq "NULL" || ![regexp {^TIELO} [driver_master $net]]} {
          lappend untied "$name/$pin"
        }
      } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
        set loads [llength [$net getBTerms]]
        foreach other [$net getITerms] {
          if {$other ne $iterm} {
            incr loads
          }
        }
        if {$loads > 0} {
          lappend driving "$name/$pin"
        }
      }
    }

    # A flop's clock must come from its tie and trace to no controller.
    if {[regexp {^SDF} [[$inst getMaster] getName]]} {
      incr flops
      set clock [$inst findITerm CLK]
      set net [$clock getNet]
      if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [scan_domain $clock] ne ""} {
        lappend clocked $name
      }
    }
  }
}
check inputs_tied [expr {[llength $untied] == 0}] \
  "every spare input on its cluster's tie low [lrange $untied 0 3]"
check outputs_open [expr {[llength $driving] == 0}] \
  "no spare output drives a load [lrange $driving 0 3]"
check flops_unclocked [expr {[llength $clocked] == 0 && $flops > 0}] \
  "$flops spare flops, [llength $clocked] on a clock net [lrange $clocked 0 3]"
check dont_touch [expr {[llength $unprotected] == 0}] \
  "every spare and tie is dont_touch [lrange $unprotected 0 3]"
check placed [expr {[llength $unplaced] == 0}] "every spare and tie is PLACED [lrange $unplaced 0 3]"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
if {![file exists $order_file]} {
  check outside_chains 0 "no chain order at $order_file (CHECK_ORDER)"
} else {
  set handle [open $order_file]
  set chained 0
  set listed 0
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^[0-9]+\s+(\S+)$} $line -> name]} {
      incr listed
      if {[string match "${spare_prefix}_*" $name]} {
        incr chained
      }
    }
  }
  close $handle
  check outside_chains [expr {$chained == 0 && $listed > 0}] \
    "$chained spares among the $listed flops of $order_file"
}

finish
