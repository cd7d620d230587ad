# ============================================================================
# scan.tcl    scan flop swap and chain stitching on the database
# ============================================================================

# OpenROAD's scan_replace crashes on ASAP7, so the swap and the stitch are
# done here on odb. SDFH cells have QN only, so every chain inverts once a
# flop, and the parity of each chain is written for the shift simulation.

# Domain of a clock pin, found by tracing back through buffers, inverters
# and clock gates to the controller that drives it. Empty when none does.
proc scan_domain {iterm} {
  global scan_domains
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set name [plain_name $inst]
    foreach {controller domain} $scan_domains {
      if {[string first "$controller." $name] == 0} {
        return $domain
      }
    }
    set master [[$inst getMaster] getName]
    if {[regexp {^ICG} $master]} {
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set iterm [$inst findITerm A]
    } else {
      return ""
    }
  }
  return ""
}

proc scan_excluded {inst} {
  global scan_exclude scan_domains
  set name [plain_name $inst]
  foreach {controller domain} $scan_domains {
    if {[string first "$controller." $name] == 0} {
      return 1
    }
  }
  set leaf [lindex [split $name .] end]
  foreach pattern $scan_exclude {
    if {[regexp $pattern $leaf]} {
      return 1
    }
  }
  return 0
}

proc scan_enable_net {} {
  global scan_enable_port
  set bterm [[ord::get_db_block] findBTerm $scan_enable_port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "port $scan_enable_port is missing"
  }
  return [$bterm getNet]
}

# Remove a buffer or tie cell whose output drives nothing any more, and the
# same for its own driver in turn.
proc remove_dangling {net} {
  set block [ord::get_db_block]
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads > 0 || $driver eq ""} {
      return
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|TIE)} [[$inst getMaster] getName]]} {
      return
    }
    set input [$inst findITerm A]
    set next [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $next
  }
}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------
proc scan_swap {} {
  global scan_flop_map scan_domains
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable [scan_enable_net]

  set swapped 0
  set kept {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(DFF[HL]QNx[0-9]+)_ASAP7_75t_([A-Z]+)$} $master -> base flavour]} {
      continue
    }
    if {[scan_excluded $inst]} {
      lappend kept [plain_name $inst]
      continue
    }
    if {![dict exists $scan_flop_map $base]} {
      error "no scan twin for $master"
    }
    set target [$db findMaster [dict get $scan_flop_map $base]_ASAP7_75t_$flavour]

    # A master with more pins cannot be swapped in place, so the scan flop
    # is created beside it and takes over its pins and then its name.
    set name [$inst getName]
    set twin [odb::dbInst_create $block $target "${name}_scan"]
    foreach pin {CLK D QN} {
      set net [[$inst findITerm $pin] getNet]
      if {$net ne "NULL"} {
        [$twin findITerm $pin] connect $net
      }
    }
    [$twin findITerm SE] connect $enable
    odb::dbInst_destroy $inst
    $twin rename $name
    incr swapped
  }

  # Clock gates from synthesis have their test enable tied low. Those of the
  # clock controllers are wired in the RTL and stay as they are.
  set gates 0
  foreach inst [$block getInsts] {
    if {![regexp {^ICG} [[$inst getMaster] getName]]} {
      continue
    }
    if {[scan_excluded $inst]} {
      continue
    }
    set test [$inst findITerm SE]
    set net [$test getNet]
    if {$net eq $enable} {
      continue
    }
    set tied 0
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [regexp {^TIELO} [[[$iterm getInst] getMaster] getName]]} {
          set tied 1
        }
      }
    }
    if {$net ne "NULL" && !$tied} {
      error "clock gate [plain_name $inst] has its test enable on [$net getName]"
    }
    $test disconnect
    $test connect $enable
    if {$net ne "NULL"} {
      remove_dangling $net
    }
    incr gates
  }

  # A gate whose enable synthesis found constant never passes a clock, and
  # the timer then sees its registers unclocked.
  set stopped {}
  foreach inst [$block getInsts] {
    if {![regexp {^ICG} [[$inst getMaster] getName]] || [scan_excluded $inst]} {
      continue
    }
    set net [[$inst findITerm ENA] getNet]
    foreach iterm [expr {$net eq "NULL" ? {} : [$net getITerms]}] {
      if {[$iterm isOutputSignal] && [regexp {^TIE} [[[$iterm getInst] getMaster] getName]]} {
        lappend stopped [$inst getName]
      }
    }
  }
  foreach name $stopped {
    puts "scan: clock gate $name has a constant enable"
  }

  puts "scan: $swapped flops swapped, [llength $kept] kept, $gates clock gates on scan_en"
  foreach name $kept {
    puts "scan: not scanned $name"
  }
  return [list swapped $swapped kept [llength $kept] gates $gates stopped [llength $stopped]]
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

# Chain order within one region: up the west half in serpentine bands, then
# down the east half, so that both ends of a chain lie near the south edge.
proc scan_order {flops band} {
  if {[llength $flops] == 0} {
    return {}
  }
  set xs [lsort -real [lmap flop $flops {lindex $flop 1}]]
  set split [lindex $xs [expr {[llength $xs] / 2}]]
  set west {}
  set east {}
  foreach flop $flops {
    if {[lindex $flop 1] < $split} {
      lappend west $flop
    } else {
      lappend east $flop
    }
  }
  set order {}
  foreach half [list $west $east] direction {1 -1} {
    set bands [dict create]
    foreach flop $half {
      dict lappend bands [expr {int(floor([lindex $flop 2] / $band))}] $flop
    }
    set keys [lsort -integer [dict keys $bands]]
    if {$direction < 0} {
      set keys [lreverse $keys]
    }
    set step 0
    foreach key $keys {
      set row [lsort -real -index 1 [dict get $bands $key]]
      if {$step % 2} {
        set row [lreverse $row]
      }
      lappend order {*}$row
      incr step
    }
  }
  return $order
}

proc scan_stitch {} {
  global scan_chains scan_in_port scan_out_port scan_band_height scan_parity_file scan_placed_order_file
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]

  set domains [dict create]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^SDFL} $master]} {
      error "falling-edge scan flop [plain_name $inst] would need a lockup stage"
    }
    if {![regexp {^SDFH} $master]} {
      continue
    }
    set domain [scan_domain [$inst findITerm CLK]]
    if {$domain eq ""} {
      error "scan flop [plain_name $inst] is clocked by no controller"
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    dict lappend domains $domain [list $inst $x $y]
  }

  set chains {}
  dict for {domain numbers} $scan_chains {
    if {![dict exists $domains $domain]} {
      error "no scan flops in domain $domain"
    }
    set flops [lsort -real -index 1 [dict get $domains $domain]]
    set count [llength $numbers]
    set total [llength $flops]

    # Vertical stripes of equal flop count, one a chain
    for {set index 0} {$index < $count} {incr index} {
      set first [expr {$index * $total / $count}]
      set last [expr {($index + 1) * $total / $count - 1}]
      set order [scan_order [lrange $flops $first $last] $scan_band_height]
      lappend chains [list [lindex $numbers $index] $domain [lmap flop $order {lindex $flop 0}]]
    }
    dict unset domains $domain
  }
  if {[dict size $domains] > 0} {
    error "scan flops in domains without a chain: [dict keys $domains]"
  }

  file mkdir [file dirname $scan_parity_file]
  set handle [open $scan_parity_file w]
  puts $handle "# Scan chains written by flow/scan.tcl. Each SDFH inverts, so an odd chain inverts its data."
  puts $handle [format "%-6s %-9s %-12s %-13s %7s %s" chain domain scan_in scan_out flops parity]
  foreach chain [lsort -integer -index 0 $chains] {
    lassign $chain number domain insts
    set in_name "$scan_in_port\[$number\]"
    set out_name "$scan_out_port\[$number\]"
    set in_port [$block findBTerm $in_name]
    set out_port [$block findBTerm $out_name]
    if {$in_port eq "NULL" || $out_port eq "NULL"} {
      error "port $in_name or $out_name is missing"
    }
    set previous [$in_port getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block $in_name]
      $in_port connect $previous
    }
    foreach inst $insts {
      set scan_input [$inst findITerm SI]
      $scan_input disconnect
      $scan_input connect $previous
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_qn"]
        [$inst findITerm QN] connect $previous
      }
    }

    # scan_out was tied low in the RTL
    set old [$out_port getNet]
    $out_port disconnect
    if {$old ne "NULL"} {
      remove_dangling $old
    }
    $out_port connect $previous

    set length [llength $insts]
    puts $handle [format "%-6d %-9s %-12s %-13s %7d %s" $number $domain $in_name $out_name $length \
      [expr {$length % 2 ? "inverting" : "true"}]]
  }
  close $handle

  set order [dict create]
  foreach chain [lsort -integer -index 0 $chains] {
    lassign $chain number domain insts
    dict set order $number $insts
  }
  scan_write_order $order $scan_placed_order_file
  puts "scan: [llength $chains] chains stitched"
}

# ----------------------------------------------------------------------------
# Reorder on the clock tree
# ----------------------------------------------------------------------------

# Output pin that drives a net, or an empty string
proc net_output {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The flop or port that feeds a pin, through the buffers that repair put on
# the chain since the stitch
proc scan_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} {
      return [list port [[lindex [$net getBTerms] 0] getName] $net]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    if {[regexp {^SDFH} [[$inst getMaster] getName]]} {
      return [list flop $inst $net]
    }
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      break
    }
    set net [[$inst findITerm A] getNet]
  }
  error "the scan path into [plain_name [$iterm getInst]]/[[$iterm getMTerm] getName] has no flop or port at its start"
}

# Chains as stitched, read back from the database: each chain number with
# its flops in shift order, from the scan_in port onwards. Spare flops are
# on no chain.
proc scan_walk {} {
  global scan_in_port spare_prefix
  set block [ord::get_db_block]
  set following [dict create]
  set heads [dict create]
  foreach inst [$block getInsts] {
    if {![regexp {^SDFH} [[$inst getMaster] getName]] || [string match "${spare_prefix}_*" [plain_name $inst]]} {
      continue
    }
    lassign [scan_source [$inst findITerm SI]] kind source net
    if {$kind eq "port"} {
      if {![string match "$scan_in_port\\\[*" $source] || ![regexp {\[([0-9]+)\]$} $source -> number]} {
        error "scan flop [plain_name $inst] starts at port $source"
      }
      dict set heads $number $inst
    } else {
      dict set following $source $inst
    }
  }
  set chains [dict create]
  foreach number [lsort -integer [dict keys $heads]] {
    set inst [dict get $heads $number]
    set flops [list $inst]
    while {[dict exists $following $inst]} {
      set inst [dict get $following $inst]
      lappend flops $inst
    }
    dict set chains $number $flops
  }
  return $chains
}

proc scan_write_order {chains file} {
  set handle [open $file w]
  dict for {number insts} $chains {
    foreach inst $insts {
      puts $handle "$number [plain_name $inst]"
    }
  }
  close $handle
}

# The flop of a list nearest to a given one, by the place array of the
# caller
proc scan_nearest {from candidates} {
  upvar place place
  lassign $place($from) x y
  set best ""
  foreach inst $candidates {
    lassign $place($inst) other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$best eq "" || $distance < $nearest} {
      set best $inst
      set nearest $distance
    }
  }
  return $best
}

# Each chain keeps its flops, its first flop and its length, so its parity
# holds, but runs through one leaf driver's registers after another. Two
# flops on one leaf share their whole clock path, so a shift from one to the
# next meets hold without a delay cell, where two flops on different leaves
# see their skew and the on-chip variation of both clock paths.
proc scan_reorder {} {
  global scan_out_port scan_order_file
  set block [ord::get_db_block]

  set chains [scan_walk]
  set reordered [dict create]
  dict for {number flops} $chains {
    set first [lindex $flops 0]
    set head_net [[$first findITerm SI] getNet]

    # The scan-out path moves to the new tail from the point where it leaves
    # every functional load behind: the port, or the first buffer towards
    # it whose input net feeds nothing else. A buffer that also drives logic
    # stays on the old tail's output.
    set out_port [$block findBTerm "$scan_out_port\[$number\]"]
    set tail_load $out_port
    set net [$out_port getNet]
    while {1} {
      set driver ""
      set loads 0
      foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} {
          set driver $candidate
        } elseif {[$candidate isInputSignal]} {
          incr loads
        }
      }
      set alone [expr {$tail_load eq $out_port ? $loads == 0 : $loads == 1 && [llength [$net getBTerms]] == 0}]
      if {!$alone || $driver eq "" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
        break
      }
      set tail_load [[$driver getInst] findITerm A]
      set net [$tail_load getNet]
    }
    while {$driver ne "" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
      set driver [net_output [[[$driver getInst] findITerm A] getNet]]
    }
    if {$driver eq "" || [$driver getInst] ne [lindex $flops end]} {
      error "scan_out\[$number\] is not fed by the last flop of chain $number"
    }

    # From the chain's first leaf, each leaf's flops in their stitched
    # order, then on to the leaf with the nearest end, entered at that end.
    # The stitched order inside a leaf keeps some wire between flops, which
    # the shift's hold needs.
    set leaves [dict create]
    foreach inst $flops {
      set box [$inst getBBox]
      set place($inst) [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
    }
    set leaf [[[[lindex $flops 0] findITerm CLK] getNet] getName]
    set order [dict get $leaves $leaf]
    dict unset leaves $leaf
    while {[dict size $leaves] > 0} {
      set ends {}
      dict for {leaf members} $leaves {
        lappend ends [lindex $members 0] [lindex $members end]
      }
      set next [scan_nearest [lindex $order end] $ends]
      set leaf [[[$next findITerm CLK] getNet] getName]
      set members [dict get $leaves $leaf]
      if {$next ne [lindex $members 0]} {
        set members [lreverse $members]
      }
      lappend order {*}$members
      dict unset leaves $leaf
    }
    if {[llength $order] != [llength $flops]} {
      error "chain $number reordered to [llength $order] of its [llength $flops] flops"
    }

    # Rewire, each scan input straight from the QN of the flop before it
    set previous $head_net
    set stale {}
    foreach inst $order {
      set scan_input [$inst findITerm SI]
      lappend stale [$scan_input getNet]
      $scan_input disconnect
      $scan_input connect $previous
      set previous [[$inst findITerm QN] getNet]
    }
    $tail_load disconnect
    $tail_load connect $previous
    foreach net [lsort -unique $stale] {
      if {$net ne $head_net} {
        remove_dangling $net
      }
    }

    set leaf_changes 0
    set last ""
    foreach inst $order {
      set leaf [[$inst findITerm CLK] getNet]
      if {$leaf ne $last} {
        incr leaf_changes
      }
      set last $leaf
    }
    puts [format "scan: chain %d, %d flops, %d leaves in turn" $number [llength $order] $leaf_changes]
    dict set reordered $number $order
  }
  scan_write_order $reordered $scan_order_file
}
