# ============================================================================
# spares.tcl    spare cell clusters over the placed logic
# ============================================================================

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / $dbu}]
set core_y0 [expr {[$core yMin] / $dbu}]
set core_x1 [expr {[$core xMax] / $dbu}]
set core_y1 [expr {[$core yMax] / $dbu}]

# ----------------------------------------------------------------------------
# Points to be covered
# ----------------------------------------------------------------------------

# Cell centres from global placement, the signal pins of the macros, whose
# channel logic an ECO reaches from the nearest cluster, and the ports,
# whose buffers go in beside them after this
set halos {}
set raw {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [$bterm getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2.0 / $dbu, $core_x0), $core_x1)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2.0 / $dbu, $core_y0), $core_y1)}]
  lappend raw [list $x $y]
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$master isBlock]} {
    lappend halos [list [expr {[$box xMin] / $dbu - $fp_macro_halo}] [expr {[$box yMin] / $dbu - $fp_macro_halo}] \
                        [expr {[$box xMax] / $dbu + $fp_macro_halo}] [expr {[$box yMax] / $dbu + $fp_macro_halo}]]
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {SIGNAL CLOCK} && [$iterm getNet] ne "NULL"} {
        lassign [$iterm getAvgXY] found x y
        if {$found} {
          lappend raw [list [expr {$x / $dbu}] [expr {$y / $dbu}]]
        }
      }
    }
  } elseif {[is_logic_cell $master]} {
    lappend raw [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }
}

proc halo_at {x y} {
  global halos
  foreach box $halos {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return $box
    }
  }
  return ""
}

# Global placement leaves some cells over the macros, and the macro pins
# lie in the halos. Each such point moves straight out to the nearest free
# place in the core, as legalization will move its cell, across abutted
# macros where it must.
set xs {}
set ys {}
foreach point $raw {
  lassign $point x y
  if {[halo_at $x $y] ne ""} {
    set nearest 1e12
    set moved $point
    foreach {dx dy} {-1 0 1 0 0 -1 0 1} {
      set px $x
      set py $y
      while {[set box [halo_at $px $py]] ne ""} {
        lassign $box x0 y0 x1 y1
        set px [expr {$dx < 0 ? $x0 - 0.01 : ($dx > 0 ? $x1 + 0.01 : $px)}]
        set py [expr {$dy < 0 ? $y0 - 0.01 : ($dy > 0 ? $y1 + 0.01 : $py)}]
      }
      set distance [expr {hypot($px - $x, $py - $y)}]
      if {$px > $core_x0 && $px < $core_x1 && $py > $core_y0 && $py < $core_y1 && $distance < $nearest} {
        set nearest $distance
        set moved [list $px $py]
      }
    }
    lassign $moved x y
  }
  lappend xs $x
  lappend ys $y
}

# Free places that the global placement left empty are points too, since a
# later stage can still put a tree or long-wire buffer there (run r16:
# eleven such buffers were more than 18.5 um from a cluster).
for {set y [expr {$core_y0 + $spare_bin / 2}]} {$y < $core_y1} {set y [expr {$y + $spare_bin}]} {
  for {set x [expr {$core_x0 + $spare_bin / 2}]} {$x < $core_x1} {set x [expr {$x + $spare_bin}]} {
    if {[halo_at $x $y] eq ""} {
      lappend xs $x
      lappend ys $y
    }
  }
}
set points [llength $xs]

# ----------------------------------------------------------------------------
# Cluster sites
# ----------------------------------------------------------------------------

# The points are counted in square bins, and a bin is reached from a site
# when all of it lies within the planned distance.
array set bin_index {}
foreach x $xs y $ys {
  set key [expr {int(floor($x / $spare_bin))}],[expr {int(floor($y / $spare_bin))}]
  set bin_index($key) 0
}
set bins [lsort -dictionary [array names bin_index]]
set number 0
foreach key $bins {
  set bin_index($key) $number
  incr number
}
set reach_radius [expr {$spare_planned - $spare_bin / sqrt(2.0)}]
set span [expr {int(ceil($reach_radius / $spare_bin))}]

# Sites are the points of a fine grid that lie off the macros and their
# halos and reach some logic.
set keep_out [lmap box $halos {
  lassign $box x0 y0 x1 y1
  list [expr {$x0 - $spare_clearance}] [expr {$y0 - $spare_clearance}] \
       [expr {$x1 + $spare_clearance}] [expr {$y1 + $spare_clearance}]
}]
set sites {}
array set reach {}
array set holders {}
for {set y [expr {$core_y0 + $spare_pitch / 2}]} {$y < $core_y1} {set y [expr {$y + $spare_pitch}]} {
  for {set x [expr {$core_x0 + $spare_pitch / 2}]} {$x < $core_x1} {set x [expr {$x + $spare_pitch}]} {
    if {$x < $core_x0 + $spare_clearance || $x > $core_x1 - $spare_clearance \
        || $y < $core_y0 + $spare_clearance || $y > $core_y1 - $spare_clearance} {
      continue
    }
    set blocked 0
    foreach box $keep_out {
      lassign $box x0 y0 x1 y1
      if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
        set blocked 1
        break
      }
    }
    if {$blocked} {
      continue
    }
    set column [expr {int(floor($x / $spare_bin))}]
    set row [expr {int(floor($y / $spare_bin))}]
    set reached {}
    for {set i [expr {$column - $span}]} {$i <= $column + $span} {incr i} {
      for {set j [expr {$row - $span}]} {$j <= $row + $span} {incr j} {
        if {[info exists bin_index($i,$j)] && hypot(($i + 0.5) * $spare_bin - $x, ($j + 0.5) * $spare_bin - $y) <= $reach_radius} {
          lappend reached $bin_index($i,$j)
        }
      }
    }
    if {[llength $reached] == 0} {
      continue
    }
    set site [llength $sites]
    lappend sites [list $x $y]
    set reach($site) $reached
    foreach bin $reached {
      lappend holders($bin) $site
    }
  }
}
for {set bin 0} {$bin < [llength $bins]} {incr bin} {
  if {![info exists holders($bin)]} {
    error "spares: no site within $spare_planned um of the logic in bin [lindex $bins $bin]"
  }
}

# Sites that reach all the given bins, each time the site that reaches the
# most of those left, ties broken at random
proc cover_bins {open} {
  global reach holders
  array set gain {}
  array set left {}
  foreach bin $open {
    set left($bin) 1
    foreach site $holders($bin) {
      incr gain($site)
    }
  }
  set picked {}
  while {[array size left] > 0} {
    set best ""
    set best_score -1.0
    foreach {site count} [array get gain] {
      set score [expr {$count + 0.5 * rand()}]
      if {$score > $best_score} {
        set best $site
        set best_score $score
      }
    }
    lappend picked $best
    foreach bin $reach($best) {
      if {[info exists left($bin)]} {
        unset left($bin)
        foreach site $holders($bin) {
          incr gain($site) -1
        }
      }
    }
  }
  return $picked
}

# A first cover, then rounds that take out a cluster and its two nearest
# and cover what they leave open again, kept when it needs no more. The
# seed is pinned so that the clusters repeat from run to run.
expr {srand(1)}
set all_bins {}
for {set bin 0} {$bin < [llength $bins]} {incr bin} {
  lappend all_bins $bin
}
set clusters [cover_bins $all_bins]
set first_cover [llength $clusters]
array set hits {}
foreach bin $all_bins {
  set hits($bin) 0
}
foreach site $clusters {
  foreach bin $reach($site) {
    incr hits($bin)
  }
}
for {set round 0} {$round < $spare_rounds} {incr round} {
  lassign [lindex $sites [lindex $clusters [expr {int(rand() * [llength $clusters])}]]] x y
  set nearest [lsort -real -index 1 [lmap site $clusters {
    lassign [lindex $sites $site] sx sy
    list $site [expr {hypot($sx - $x, $sy - $y)}]
  }]]
  set removed [lmap item [lrange $nearest 0 2] {lindex $item 0}]
  foreach site $removed {
    foreach bin $reach($site) {
      incr hits($bin) -1
    }
  }
  set open {}
  foreach site $removed {
    foreach bin $reach($site) {
      if {$hits($bin) == 0} {
        lappend open $bin
      }
    }
  }
  set added [cover_bins [lsort -unique -integer $open]]
  if {[llength $added] <= [llength $removed]} {
    set clusters [concat [lmap item [lrange $nearest 3 end] {lindex $item 0}] $added]
  } else {
    set added $removed
  }
  foreach site $added {
    foreach bin $reach($site) {
      incr hits($bin)
    }
  }
}

# Largest distance from a point to its nearest cluster
set farthest 0.0
foreach px $xs py $ys {
  set best 1e12
  foreach site $clusters {
    lassign [lindex $sites $site] sx sy
    set best [expr {min($best, hypot($px - $sx, $py - $sy))}]
  }
  set farthest [expr {max($farthest, $best)}]
}
if {$farthest > $spare_planned} {
  error [format "spares: a point lies %.1f um from its nearest cluster" $farthest]
}
puts [format "spares: %d sites, first cover %d clusters, %d after %d rounds, %d points within %.1f um" \
  [llength $sites] $first_cover [llength $clusters] $spare_rounds $points $farthest]
set clusters [lmap site $clusters {lindex $sites $site}]

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# Clusters are numbered south to north in bands of the distance limit,
# then west to east.
set ordered [lsort -command {apply {{a b} {
  global spare_distance
  set row_a [expr {int(floor([lindex $a 1] / $spare_distance))}]
  set row_b [expr {int(floor([lindex $b 1] / $spare_distance))}]
  if {$row_a != $row_b} {
    return [expr {$row_a - $row_b}]
  }
  return [expr {[lindex $a 0] < [lindex $b 0] ? -1 : ([lindex $a 0] > [lindex $b 0] ? 1 : 0)}]
}}} $clusters]

set db [ord::get_db]
set tie_master [$db findMaster $spare_tie]
if {$tie_master eq "NULL"} {
  error "spares: no master $spare_tie"
}
set contents [list [list tie $tie_master 1]]
set cluster_width 0
foreach {kind master_name count} $spare_cells {
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "spares: no master $master_name"
  }
  lappend contents [list $kind $master $count]
  set cluster_width [expr {$cluster_width + $count * [$master getWidth]}]
}

# Cells go side by side in three rows around the site, which detailed
# placement then legalizes.
set row_limit [expr {$cluster_width / 3 + 1}]
set row_step [expr {round($row_height * $dbu)}]
set site_step [expr {round($site_width * $dbu)}]
set spares {}
set number 0
foreach site $ordered {
  set cluster [format "c%02d" $number]
  lassign $site x y
  set left [expr {round($x * $dbu) - $row_limit / 2}]
  set left [expr {[$core xMin] + ($left - [$core xMin]) / $site_step * $site_step}]
  set bottom [expr {round($y * $dbu) - $row_step * 3 / 2}]
  set bottom [expr {[$core yMin] + ($bottom - [$core yMin]) / $row_step * $row_step}]

  set low [odb::dbNet_create $block ${spare_prefix}_${cluster}_low]
  set offset 0
  set row 0
  foreach item $contents {
    lassign $item kind master count
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block $master ${spare_prefix}_${cluster}_${kind}_$index]
      if {$offset + [$master getWidth] > $row_limit} {
        set offset 0
        incr row
      }
      $inst setLocation [expr {$left + $offset}] [expr {$bottom + $row * $row_step}]
      $inst setPlacementStatus PLACED
      incr offset [$master getWidth]

      # Every input on the cluster's tie low, the clock and scan enable of
      # the flops too, and every output open
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] || ($kind eq "tie" && [$iterm isOutputSignal])} {
          $iterm connect $low
        }
      }
      $inst setDoNotTouch 1
      lappend spares $inst
    }
  }
  $low setDoNotTouch 1
  incr number
}
puts "spares: [llength $spares] cells with their ties in $number clusters"
