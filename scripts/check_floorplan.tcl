# ============================================================================
# check_floorplan.tcl    placed design against floorplan and scan targets
# ============================================================================

source flow/config.tcl
source flow/lib/report.tcl
source flow/lib/common.tcl
source flow/scan.tcl

set placed $::env(CHECK_ODB)
set floorplan [expr {[info exists ::env(CHECK_FLOORPLAN)] ? $::env(CHECK_FLOORPLAN) : "$build_dir/floorplan.odb"}]
set parity_file [expr {[info exists ::env(CHECK_CHAINS)] ? $::env(CHECK_CHAINS) : $scan_parity_file}]

set passed 0
set failed 0
proc check {name ok detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts [format "PASS  %-28s %s" $name $detail]
  } else {
    incr failed
    puts [format "FAIL  %-28s %s" $name $detail]
  }
}

proc microns {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

proc on_grid {value pitch} {
  set steps [expr {$value / $pitch}]
  return [expr {abs($steps - round($steps)) < 1e-6}]
}

load_libraries
read_db $placed
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
set mid_x [expr {([microns [$die xMin]] + [microns [$die xMax]]) / 2.0}]
set mid_y [expr {([microns [$die yMin]] + [microns [$die yMax]]) / 2.0}]
set slack 0.06

# ----------------------------------------------------------------------------
# Outline and utilization of the scan-replaced netlist
# ----------------------------------------------------------------------------
set ratio [expr {$core_width / $core_height}]
check aspect_ratio [expr {abs($ratio - $fp_aspect_ratio) <= 0.02}] \
  [format "core %.2f x %.2f um, %.3f (target %.2f, long side west to east)" $core_width $core_height $ratio $fp_aspect_ratio]

set before [odb::dbDatabase_create]
odb::read_db $before $floorplan
set before_block [[$before getChip] getBlock]
set before_core [$before_block getCoreArea]
set std_area 0.0
set macro_area 0.0
set plain_flops {}
foreach inst [$before_block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[is_logic_cell $master]} {
    set std_area [expr {$std_area + $area}]
    if {[regexp {^DFF[HL]QN} [$master getName]] && ![scan_excluded $inst]} {
      lappend plain_flops [plain_name $inst]
    }
  }
}
set before_area [expr {[$before_core dx] * double([$before_core dy]) / $dbu / $dbu}]
set utilization [expr {100.0 * ($std_area + $macro_area) / $before_area}]
check utilization [expr {abs($utilization - 100.0 * $fp_utilization) <= 1.0}] \
  [format "%.2f%% of the core holds the scan-replaced cells (%.1f um2) and macros (%.1f um2), target %.0f%%" \
     $utilization $std_area $macro_area [expr {100.0 * $fp_utilization}]]
check same_outline [expr {[$before_core dx] == [$core dx] && [$before_core dy] == [$core dy]}] \
  "placed core equals the floorplan core"
check scan_replaced [expr {[llength $plain_flops] == 0}] \
  "[llength $plain_flops] functional flops without a scan twin at the floorplan [lrange $plain_flops 0 4]"
check placed_utilization 1 "[utilization_percent]% with taps and placement growth (for information)"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
set macros [dict create]
set others {}
foreach inst [$block getInsts] {
  if {![is_macro $inst]} {
    continue
  }
  set name [plain_name $inst]
  set master [[$inst getMaster] getName]
  if {$master eq $ram_master && [regexp $fp_bank_pattern $name -> index]} {
    dict set macros bank$index $inst
  } elseif {$master eq $ram_master && [regexp $fp_page_pattern $name -> index]} {
    dict set macros page$index $inst
  } elseif {$master eq $regfile_master && [regexp $fp_fifo_pattern $name -> half]} {
    dict set macros fifo_$half $inst
  } else {
    lappend others $name
  }
}
check macro_count [expr {[dict size $macros] == 2 * $fp_banks_per_row + 4 && [llength $others] == 0}] \
  "[dict size $macros] macros found by master and name, [llength $others] unknown"

# Box of each macro, side of its signal pins and height of its clock pin
proc macro_shape {inst} {
  set box [$inst getBBox]
  set x0 [microns [$box xMin]]
  set y0 [microns [$box yMin]]
  set x1 [microns [$box xMax]]
  set y1 [microns [$box yMax]]
  set pin_x 0.0
  set count 0
  set clock_y ""
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set pin [$iterm getBBox]
    set pin_x [expr {$pin_x + [microns [$pin xMin]] + [microns [$pin xMax]]}]
    incr count 2
    if {[[$iterm getMTerm] getName] in {clk wclk}} {
      set clock_y [expr {([microns [$pin yMin]] + [microns [$pin yMax]]) / 2.0}]
    }
  }
  set pin_x [expr {$pin_x / $count}]
  set side [expr {$pin_x > ($x0 + $x1) / 2.0 ? "east" : "west"}]
  set facing [expr {$clock_y > ($y0 + $y1) / 2.0 ? "up" : "down"}]
  return [list $x0 $y0 $x1 $y1 $side $facing [$inst getOrient] [$inst getPlacementStatus]]
}

set shapes [dict create]
dict for {key inst} $macros {
  dict set shapes $key [macro_shape $inst]
}

# Legality
set illegal {}
dict for {key shape} $shapes {
  lassign $shape x0 y0 x1 y1 side facing orient status
  if {$x0 < $core_x0 - 1e-6 || $y0 < $core_y0 - 1e-6 || $x1 > $core_x1 + 1e-6 || $y1 > $core_y1 + 1e-6} {
    lappend illegal "$key outside the core"
  }
  if {![on_grid [expr {$x0 - $core_x0}] $site_width] || ![on_grid [expr {$y0 - $core_y0}] $row_height]} {
    lappend illegal "$key off the site grid"
  }
  if {![on_grid $x0 $manufacturing_grid] || ![on_grid $y0 $manufacturing_grid]} {
    lappend illegal "$key off the manufacturing grid"
  }
  if {$status ni {FIRM LOCKED COVER}} {
    lappend illegal "$key is $status"
  }
}
lassign $macro_pin_track track_offset track_pitch
dict for {key inst} $macros {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {SIGNAL CLOCK}} {
      set box [$iterm getBBox]
      set centre [expr {([$box yMin] + [$box yMax]) / 2}]
      if {($centre - round($track_offset * $dbu)) % round($track_pitch * $dbu) != 0} {
        lappend illegal "$key pins off the M4 tracks"
      }
      break
    }
  }
}
set keys [dict keys $shapes]
for {set first 0} {$first < [llength $keys]} {incr first} {
  for {set second [expr {$first + 1}]} {$second < [llength $keys]} {incr second} {
    lassign [dict get $shapes [lindex $keys $first]] ax0 ay0 ax1 ay1
    lassign [dict get $shapes [lindex $keys $second]] bx0 by0 bx1 by1
    if {min($ax1, $bx1) - max($ax0, $bx0) > 1e-6 && min($ay1, $by1) - max($ay0, $by0) > 1e-6} {
      lappend illegal "[lindex $keys $first] overlaps [lindex $keys $second]"
    }
  }
}
check macro_legal [expr {[llength $illegal] == 0}] \
  "inside the core, on the site grid, pins on track, fixed, no overlap [lrange $illegal 0 4]"

# Rows and orientation
set wrong {}
for {set index 0} {$index < 2 * $fp_banks_per_row} {incr index} {
  if {![dict exists $shapes bank$index]} {
    lappend wrong "bank$index missing"
    continue
  }
  lassign [dict get $shapes bank$index] x0 y0 x1 y1 side facing orient
  set north [expr {$index < $fp_banks_per_row}]
  set wanted_side [expr {$index % 2 ? "west" : "east"}]
  set wanted_facing [expr {$north ? "down" : "up"}]
  set wanted_orient [expr {$north ? ($index % 2 ? "MX" : "R180") : ($index % 2 ? "R0" : "MY")}]
  if {$side ne $wanted_side || $facing ne $wanted_facing || $orient ne $wanted_orient} {
    lappend wrong "bank$index $orient pins $side clock $facing"
  }
  if {$north && $core_y1 - $y1 > $row_height + 1e-6} {
    lappend wrong "bank$index not flush with the north edge"
  }
  if {!$north && $y0 - $core_y0 > 1e-6} {
    lappend wrong "bank$index not flush with the south edge"
  }
}
foreach page {page0 page1} wanted_orient {R180 MY} wanted_facing {down up} {
  if {![dict exists $shapes $page]} {
    lappend wrong "$page missing"
    continue
  }
  lassign [dict get $shapes $page] x0 y0 x1 y1 side facing orient
  if {$side ne "east" || $facing ne $wanted_facing || $orient ne $wanted_orient} {
    lappend wrong "$page $orient pins $side clock $facing"
  }
}
foreach fifo {fifo_lo fifo_hi} {
  if {![dict exists $shapes $fifo]} {
    lappend wrong "$fifo missing"
    continue
  }
  lassign [dict get $shapes $fifo] x0 y0 x1 y1 side facing orient
  if {$side ne "east"} {
    lappend wrong "$fifo pins $side"
  }
}
check macro_orientation [expr {[llength $wrong] == 0}] \
  "rows flush with north and south edges, clock pins to the middle band [lrange $wrong 0 4]"

# Channels between facing pin edges, and the east strip
set narrow {}
set channels {}
foreach offset [list 0 $fp_banks_per_row] {
  for {set pair 0} {$pair < $fp_banks_per_row / 2} {incr pair} {
    set west [expr {$offset + 2 * $pair}]
    set east [expr {$west + 1}]
    if {![dict exists $shapes bank$west] || ![dict exists $shapes bank$east]} {
      continue
    }
    lassign [dict get $shapes bank$west] wx0 wy0 wx1 wy1
    lassign [dict get $shapes bank$east] ex0 ey0 ex1 ey1
    set width [expr {$ex0 - $wx1}]
    lappend channels [list $wx1 $wy0 $ex0 $wy1]
    if {$width < $fp_channel - $slack} {
      lappend narrow [format "bank%d-bank%d %.2f um" $west $east $width]
    }
  }
}
foreach page {page0 page1} {
  if {![dict exists $shapes $page]} {
    continue
  }
  lassign [dict get $shapes $page] px0 py0 px1 py1
  set limit $core_x1
  dict for {key shape} $shapes {
    lassign $shape x0 y0 x1 y1
    if {$key ne $page && $x0 >= $px1 - 1e-6 && min($y1, $py1) > max($y0, $py0)} {
      set limit [expr {min($limit, $x0)}]
    }
  }
  lappend channels [list $px1 $py0 [expr {$px1 + $fp_channel}] $py1]
  if {$limit - $px1 < $fp_channel - $slack} {
    lappend narrow [format "%s %.2f um" $page [expr {$limit - $px1}]]
  }
}
check pin_channels [expr {[llength $narrow] == 0 && [llength $channels] == $fp_banks_per_row + 2}] \
  "[llength $channels] channels of at least $fp_channel um [lrange $narrow 0 4]"

if {[dict exists $shapes fifo_lo] && [dict exists $shapes fifo_hi]} {
  lassign [dict get $shapes fifo_lo] lx0 ly0 lx1 ly1
  lassign [dict get $shapes fifo_hi] hx0 hy0 hx1 hy1
  set centre [expr {(min($ly0, $hy0) + max($ly1, $hy1)) / 2.0}]
  set core_mid [expr {($core_y0 + $core_y1) / 2.0}]
  set east_space [expr {$core_x1 - max($lx1, $hx1)}]
  check fifo_stack [expr {abs($lx0 - $hx0) < 1e-6 && abs($centre - $core_mid) <= 2.0 \
                          && $east_space >= $fp_fifo_east_space - $slack}] \
    [format "stacked at x %.2f, centre %.2f um from mid-height, %.2f um to the east edge" \
       $lx0 [expr {$centre - $core_mid}] $east_space]
} else {
  check fifo_stack 0 "FIFO macros missing"
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------
set intruders 0
set halos {}
dict for {key shape} $shapes {
  lassign $shape x0 y0 x1 y1
  lappend halos [list [expr {$x0 - $fp_macro_halo + 1e-3}] [expr {$y0 - $fp_macro_halo + 1e-3}] \
                      [expr {$x1 + $fp_macro_halo - 1e-3}] [expr {$y1 + $fp_macro_halo - 1e-3}]]
}
foreach inst [$block getInsts] {
  if {[is_macro $inst]} {
    continue
  }
  set box [$inst getBBox]
  set x0 [microns [$box xMin]]
  set y0 [microns [$box yMin]]
  set x1 [microns [$box xMax]]
  set y1 [microns [$box yMax]]
  foreach halo $halos {
    lassign $halo hx0 hy0 hx1 hy1
    if {$x1 > $hx0 && $x0 < $hx1 && $y1 > $hy0 && $y0 < $hy1} {
      incr intruders
      break
    }
  }
}
check macro_halo [expr {$intruders == 0}] "$intruders cells within $fp_macro_halo um of a macro"

set covered 0
foreach channel $channels {
  lassign $channel cx0 cy0 cx1 cy1
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[microns [$box xMin]] <= $cx0 + $slack && [microns [$box xMax]] >= $cx1 - $slack \
        && [microns [$box yMin]] <= $cy0 + $slack && [microns [$box yMax]] >= $cy1 - $slack} {
      incr covered
      break
    }
  }
}
check channel_blockages [expr {$covered == [llength $channels] && [llength $channels] > 0}] \
  "$covered of [llength $channels] pin channels under a placement blockage"

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------
set taps [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    set box [$inst getBBox]
    set row [expr {int(round(([microns [$box yMin]] - $core_y0) / $row_height))}]
    dict lappend taps $row [expr {([microns [$box xMin]] + [microns [$box xMax]]) / 2.0}]
  }
}
dict for {row positions} $taps {
  dict set taps $row [lsort -real $positions]
}
proc nearest_tap {row x} {
  global taps
  if {![dict exists $taps $row]} {
    return 1e9
  }
  set positions [dict get $taps $row]
  set index [lsearch -sorted -real -bisect $positions $x]
  set best 1e9
  foreach candidate [list $index [expr {$index + 1}]] {
    if {$candidate >= 0 && $candidate < [llength $positions]} {
      set best [expr {min($best, abs([lindex $positions $candidate] - $x))}]
    }
  }
  return $best
}
set far 0
set worst 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![is_logic_cell $master]} {
    continue
  }
  set box [$inst getBBox]
  set row [expr {int(round(([microns [$box yMin]] - $core_y0) / $row_height))}]
  set x [expr {([microns [$box xMin]] + [microns [$box xMax]]) / 2.0}]
  set own [nearest_tap $row $x]
  set below [expr {min($own, [nearest_tap [expr {$row - 1}] $x])}]
  set above [expr {min($own, [nearest_tap [expr {$row + 1}] $x])}]
  set distance [expr {max($below, $above)}]
  set worst [expr {max($worst, $distance)}]
  if {$distance > $tap_rule} {
    incr far
  }
}
check tap_distance [expr {$far == 0}] [format "%d cells beyond %.0f um of a tap on either well, worst %.1f um" \
  $far $tap_rule $worst]

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------
set band_low $core_y0
set band_high $core_y1
dict for {key shape} $shapes {
  lassign $shape x0 y0 x1 y1
  if {[string match bank* $key] || [string match page* $key]} {
    if {$y1 < $mid_y} {
      set band_low [expr {max($band_low, $y1)}]
    } else {
      set band_high [expr {min($band_high, $y0)}]
    }
  }
}

set misplaced {}
set signal_ports 0
set top_order [[[ord::get_db] getTech] findLayer $route_max_layer]
set top_level [$top_order getRoutingLevel]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr signal_ports
  set name [$bterm getName]
  set box [$bterm getBBox]
  set x [expr {([microns [$box xMin]] + [microns [$box xMax]]) / 2.0}]
  set y [expr {([microns [$box yMin]] + [microns [$box yMax]]) / 2.0}]
  set edges {}
  if {[$box xMin] <= [$die xMin]} { lappend edges west }
  if {[$box xMax] >= [$die xMax]} { lappend edges east }
  if {[$box yMax] >= [$die yMax]} { lappend edges north }
  if {[$box yMin] <= [$die yMin]} { lappend edges south }
  set wanted ""
  foreach side {west east north south} {
    if {[regexp [set pin_$side] $name]} {
      set wanted $side
      break
    }
  }
  set ok [expr {$wanted ne "" && $edges eq [list $wanted]}]
  switch $wanted {
    west  { set ok [expr {$ok && $y >= $band_low && $y <= $band_high}] }
    east  { set ok [expr {$ok && abs($y - $mid_y) <= $pin_east_span / 2.0 + $slack}] }
    north { set ok [expr {$ok && $x >= $mid_x - $slack}] }
    south {
      set ok [expr {$ok && abs($x - $mid_x) <= $pin_south_span / 2.0 + $slack}]
      if {$name eq $pin_centre_south} {
        set ok [expr {$ok && abs($x - $mid_x) <= 0.5}]
      }
    }
  }
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      set layer [$shape getTechLayer]
      if {$layer eq "NULL" || [$layer getRoutingLevel] > $top_level} {
        set ok 0
      }
    }
  }
  if {!$ok} {
    lappend misplaced [format "%s on %s at (%.2f, %.2f)" $name [join $edges +] $x $y]
  }
}
check port_sides [expr {[llength $misplaced] == 0 && $signal_ports > 0}] \
  "[llength $misplaced] of $signal_ports ports off their edge, span or layers [lrange $misplaced 0 3]"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# Repair buffers may sit on scan_en and between the flops of a chain, so
# nets are followed through them.
proc is_buffer {inst} {
  return [regexp {^BUF} [[$inst getMaster] getName]]
}

proc source_net {net} {
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![is_buffer $driver]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
  return $net
}

proc sink_terms {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending current]
    foreach bterm [$current getBTerms] {
      lappend found $bterm
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_buffer $inst]} {
        set next [[$inst findITerm Y] getNet]
        if {$next ne "NULL"} {
          lappend pending $next
        }
      } else {
        lappend found $iterm
      }
    }
  }
  return $found
}

# Spare flops have their scan enable tied low and stay out of the chains.
set enable [scan_enable_net]
set scan_flops [dict create]
set spare_flops 0
set bad_enable 0
set leftover {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^SDF} $master] && [string match "${spare_prefix}_*" [plain_name $inst]]} {
    incr spare_flops
  } elseif {[regexp {^SDF} $master]} {
    dict set scan_flops [$inst getName] 1
    if {[source_net [[$inst findITerm SE] getNet]] ne $enable} {
      incr bad_enable
    }
  } elseif {[regexp {^DFF[HL]QN} $master] && ![scan_excluded $inst]} {
    lappend leftover [plain_name $inst]
  } elseif {[regexp {^ICG} $master] && ![scan_excluded $inst] \
            && [source_net [[$inst findITerm SE] getNet]] ne $enable} {
    incr bad_enable
  }
}
check scan_enable [expr {$bad_enable == 0 && [llength $leftover] == 0}] \
  "[dict size $scan_flops] scan flops and $spare_flops spares, $bad_enable scan flops or clock gates off scan_en, [llength $leftover] unscanned [lrange $leftover 0 3]"

# Follow each chain from scan_in through SI and QN to scan_out.
set visited [dict create]
set chain_lengths [dict create]
set chain_problems {}
dict for {domain numbers} $scan_chains {
  foreach number $numbers {
    set in_port [$block findBTerm "$scan_in_port\[$number\]"]
    set out_port [$block findBTerm "$scan_out_port\[$number\]"]
    if {$in_port eq "NULL" || $out_port eq "NULL" || [$in_port getNet] eq "NULL"} {
      lappend chain_problems "chain $number has no ports"
      continue
    }
    set net [$in_port getNet]
    set length 0
    set domains {}
    while {1} {
      set terms [sink_terms $net]
      if {[lsearch -exact $terms $out_port] >= 0} {
        break
      }
      set next {}
      foreach term $terms {
        if {[string match *dbITerm* $term] && [[$term getMTerm] getName] eq "SI" \
            && [regexp {^SDF} [[[$term getInst] getMaster] getName]]} {
          lappend next [$term getInst]
        }
      }
      if {[llength $next] != 1} {
        lappend chain_problems "chain $number forks or ends at [$net getName] after $length flops"
        break
      }
      set inst [lindex $next 0]
      if {[dict exists $visited [$inst getName]]} {
        lappend chain_problems "chain $number loops at [plain_name $inst]"
        break
      }
      dict set visited [$inst getName] $number
      lappend domains [scan_domain [$inst findITerm CLK]]
      incr length
      set net [[$inst findITerm QN] getNet]
    }
    set domains [lsort -unique $domains]
    if {$domains ne [list $domain]} {
      lappend chain_problems "chain $number holds domains $domains, expected $domain"
    }
    dict set chain_lengths $number $length
  }
}
set unchained [expr {[dict size $scan_flops] - [dict size $visited]}]
check scan_chains [expr {[llength $chain_problems] == 0 && $unchained == 0}] \
  "[dict size $chain_lengths] chains, lengths [dict values $chain_lengths], $unchained scan flops in no chain [lrange $chain_problems 0 2]"

set recorded [dict create]
if {[file exists $parity_file]} {
  set handle [open $parity_file]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^([0-9]+)\s+\S+\s+\S+\s+\S+\s+([0-9]+)\s+(inverting|true)$} $line -> number length parity]} {
      dict set recorded $number [list $length $parity]
    }
  }
  close $handle
}
set mismatch 0
dict for {number length} $chain_lengths {
  set parity [expr {$length % 2 ? "inverting" : "true"}]
  if {![dict exists $recorded $number] || [dict get $recorded $number] ne [list $length $parity]} {
    incr mismatch
  }
}
check chain_parity_file [expr {$mismatch == 0 && [dict size $recorded] == [dict size $chain_lengths]}] \
  "$parity_file agrees on [expr {[dict size $chain_lengths] - $mismatch}] of [dict size $chain_lengths] chains"

# ----------------------------------------------------------------------------
# Layers and supplies
# ----------------------------------------------------------------------------
set high_wires 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    incr high_wires
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [$wire getShapes] {
      if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_level} {
        incr high_wires
      }
    }
  }
}
check signal_layers [expr {$route_max_layer eq "M7" && $high_wires == 0}] \
  "signals routed on $route_min_layer to $route_max_layer, $high_wires signal shapes above $route_max_layer"

set supply_pins {}
set unconnected 0
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    incr unconnected
    continue
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach shape [$bpin getBoxes] {
        lappend supply_pins [[$shape getTechLayer] getName]
      }
    }
  }
}
set supply_pins [lsort -unique $supply_pins]
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type in {POWER GROUND}} {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        incr unconnected
      }
    }
  }
}
check supply_pins [expr {$supply_pins eq [list $pdn_pin_layer]}] "block supply pins on $supply_pins"
check supply_connected [expr {$unconnected == 0}] "$unconnected supply pins of cells and macros off VDD or VSS"
foreach name {VDD VSS} {
  set result [catch {tee -variable grid_messages -quiet "check_power_grid -net $name"} message]
  set problems [lsearch -all -inline -regexp [split $grid_messages "\n"] {ERROR|WARNING}]
  check grid_$name [expr {$result == 0}] \
    [expr {$result ? "$message [lrange $problems 0 1]" : "check_power_grid clean"}]
}

puts "check_floorplan: $passed passed, $failed failed"
if {$failed > 0} {
  exit 1
}
