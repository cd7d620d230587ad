# ============================================================================
# cts.tcl    clock trunks, tree, macro clocks and timing repair
# ============================================================================

source flow/config.tcl
source flow/lib/report.tcl
source flow/lib/common.tcl
source flow/lib/timing.tcl
source flow/scan.tcl

load_corners
read_db $build_dir/place.odb
load_timing
set_routing_layers -signal $route_min_layer-$route_max_layer -clock $route_clock_min-$route_clock_max
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Buffer of the given master at (x, y) um, taking the given loads off their
# net onto a new one that it drives. The net is named apart from the buffer,
# since a Verilog reader takes a cell and a wire of one name for a clash.
proc add_clock_buffer {master name x y source loads} {
  global block dbu
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block clknet_$name]
  $net setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  [$inst findITerm A] connect $source
  [$inst findITerm Y] connect $net
  return $inst
}

proc iterm_xy {iterm} {
  global dbu
  lassign [$iterm getAvgXY] found x y
  return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

proc find_iterm {inst_name pin} {
  global block
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "no instance $inst_name"
  }
  return [$inst findITerm $pin]
}

# ----------------------------------------------------------------------------
# Macro clock pins off the tree
# ----------------------------------------------------------------------------

# The controllers' cells are free while their clock pins are rewired.
protect_clock_cells 0

# The builder would give the macros a tree of their own, clocked well apart
# from the registers beside them. They are hung on the register tree after
# it is built.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![is_macro $inst]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in $cts_macro_pins} {
      lappend macro_clocks $iterm [$iterm getNet]
      $iterm disconnect
    }
  }
}
puts "cts: [expr {[llength $macro_clocks] / 2}] macro clock pins taken off"

# ----------------------------------------------------------------------------
# Trunks
# ----------------------------------------------------------------------------

# clk_core runs from the middle of the west edge to controller A at the
# centre, and clk_tx the few um to controller B. Each controller's own
# registers take a branch of their own, so that the multiplexer input sees
# one short wire and no register hangs on the port.
proc build_trunk {port target_pins side_pins spacing prefix} {
  global block dbu cts_trunk_buffer
  set port_net [[$block findBTerm $port] getNet]
  set target [lindex $target_pins 0]
  lassign [iterm_xy $target] x1 y1
  set box [[$block findBTerm $port] getBBox]
  set x0 [expr {([$box xMin] + [$box xMax]) / (2.0 * $dbu)}]
  set y0 [expr {([$box yMin] + [$box yMax]) / (2.0 * $dbu)}]
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set stages [expr {max(1, int(ceil($length / $spacing)))}]

  # From the target back to the port, each buffer driving the next
  set loads $target_pins
  for {set stage $stages} {$stage >= 1} {incr stage -1} {
    set fraction [expr {($stage - 1) / double($stages)}]
    set x [expr {$x0 + ($x1 - $x0) * $fraction}]
    set y [expr {$y0 + ($y1 - $y0) * $fraction}]
    if {$stage == $stages && [llength $side_pins] > 0} {
      lassign [iterm_xy [lindex $side_pins 0]] side_x side_y
      set side [add_clock_buffer $cts_trunk_buffer ${prefix}_side [expr {($x + $side_x) / 2}] \
                  [expr {($y + $side_y) / 2}] $port_net $side_pins]
      set loads [concat $loads [list [$side findITerm A]]]
    }
    set buffer [add_clock_buffer $cts_trunk_buffer ${prefix}_$stage $x $y $port_net $loads]
    set loads [list [$buffer findITerm A]]
  }
  puts [format "cts: trunk %s, %.0f um in %d stages" $port $length $stages]
}

foreach {port controller} $cts_trunks {
  set net [[$block findBTerm $port] getNet]
  set targets {}
  set sides {}
  foreach iterm [$net getITerms] {
    set name [plain_name [$iterm getInst]]
    if {[string first "$controller." $name] != 0} {
      continue
    }
    if {[regexp {^(DFF|SDF)} [[[$iterm getInst] getMaster] getName]]} {
      lappend sides $iterm
    } else {
      lappend targets $iterm
    }
  }
  if {[llength $targets] != 1} {
    error "$port reaches [llength $targets] clock path cells of $controller"
  }
  build_trunk $port $targets $sides $cts_trunk_spacing trunk_$port
}

# scan_clk enters at the middle of the south edge and runs to both
# controllers and the hclk multiplexer. Each gets a trunk of its own from a
# buffer just inside the pin. A controller's held select flop hangs on the
# end of its trunk, so that its output does not move ahead of the clock at
# the gate, whose test enable it drives.
set scan_net [[$block findBTerm $scan_clock_port] getNet]
set scan_targets {}
set scan_sides {}
foreach iterm [$scan_net getITerms] {
  if {[regexp {^(DFF|SDF)} [[[$iterm getInst] getMaster] getName]]} {
    lappend scan_sides $iterm
  } else {
    lappend scan_targets $iterm
  }
}
set box [[$block findBTerm $scan_clock_port] getBBox]
set scan_x [expr {([$box xMin] + [$box xMax]) / (2.0 * $dbu)}]
set scan_y [expr {[$core yMin] / double($dbu) + $cts_scan_inset}]
set scan_root [add_clock_buffer $cts_trunk_buffer trunk_scan_root $scan_x $scan_y $scan_net \
                 [concat $scan_targets $scan_sides]]
set scan_root_net [[$scan_root findITerm Y] getNet]
set index 0
foreach target $scan_targets {
  lassign [iterm_xy $target] x1 y1
  set length [expr {abs($x1 - $scan_x) + abs($y1 - $scan_y)}]
  set stages [expr {max(1, int(ceil($length / $cts_trunk_spacing)) - 1)}]
  set loads [list $target]
  for {set stage $stages} {$stage >= 1} {incr stage -1} {
    set fraction [expr {$stage / double($stages + 1)}]
    set x [expr {$scan_x + ($x1 - $scan_x) * $fraction}]
    set y [expr {$scan_y + ($y1 - $scan_y) * $fraction}]
    set buffer [add_clock_buffer $cts_trunk_buffer trunk_scan_${index}_$stage $x $y $scan_root_net $loads]
    set loads [list [$buffer findITerm A]]
  }
  set prefix [lindex [split [plain_name [$target getInst]] .] 0].
  foreach side $scan_sides {
    if {[string first $prefix [plain_name [$side getInst]]] == 0} {
      $side disconnect
      $side connect [$target getNet]
    }
  }
  puts [format "cts: scan trunk to %s, %.0f um in %d stages" [plain_name [$target getInst]] $length $stages]
  incr index
}

# ----------------------------------------------------------------------------
# Tree synthesis
# ----------------------------------------------------------------------------

# Sinks split into groups of at most the given size, by halving the
# longer side of their box each time
proc split_sinks {sinks size} {
  if {[llength $sinks] <= $size} {
    return [list $sinks]
  }
  set xs {}
  set ys {}
  set placed {}
  foreach iterm $sinks {
    lassign [iterm_xy $iterm] x y
    lappend xs $x
    lappend ys $y
    lappend placed [list $iterm $x $y]
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lmap item [lsort -real -index $axis $placed] {lindex $item 0}]
  set half [expr {[llength $sorted] / 2}]
  set low [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $size]
  set high [split_sinks [lrange $sorted $half end] $size]
  return [concat $low $high]
}

proc group_centre {sinks} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $sinks {
    lassign [iterm_xy $iterm] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]]
}

proc gate_master {count} {
  global cts_gate_sizes
  foreach {limit size} $cts_gate_sizes {
    if {$count <= $limit} {
      return [[ord::get_db] findMaster $size]
    }
  }
  return [[ord::get_db] findMaster [lindex $cts_gate_sizes end]]
}

# Every gated net is driven by its own gate, which then takes the place of
# a leaf buffer. A gate with more registers than one gate can drive is
# cloned, one copy at the centre of each group of its registers, all on the
# same enables. The builder gets only the controllers' outputs, and leaves
# the trunks as they are.
set builder_nets {}
set gates 0
set clones 0
foreach inst [$block getInsts] {
  if {![regexp {^ICG} [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    continue
  }
  if {[regexp {^u_occ_} [plain_name $inst]]} {
    lappend builder_nets [$net getName]
    continue
  }
  set sinks [lsearch -all -inline -not -exact [$net getITerms] [$inst findITerm GCLK]]
  set groups [split_sinks $sinks $cts_gate_group]
  set first [lindex $groups 0]
  $inst swapMaster [gate_master [llength $first]]
  lassign [group_centre $first] x y
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  set part 1
  foreach group [lrange $groups 1 end] {
    set clone [odb::dbInst_create $block [gate_master [llength $group]] "[$inst getName]_part$part"]
    lassign [group_centre $group] x y
    $clone setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $clone setPlacementStatus PLACED
    foreach pin {CLK ENA SE} {
      [$clone findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    set gated [odb::dbNet_create $block "[$net getName]_part$part"]
    $gated setSigType CLOCK
    [$clone findITerm GCLK] connect $gated
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $gated
    }
    incr part
    incr clones
  }
  incr gates
}
puts "cts: $gates gates drive their registers directly, with $clones clones"
set hclk_net [[find_iterm $cts_hclk_cell Y] getNet]
lappend builder_nets [$hclk_net getName]
puts "cts: [llength $builder_nets] nets for the tree builder"

clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer -clk_nets $builder_nets {*}$cts_arguments
set_propagated_clock [all_clocks]
estimate_parasitics -placement
sta::worst_slack_cmd max

# ----------------------------------------------------------------------------
# Macro clocks and gated branches
# ----------------------------------------------------------------------------

# First non-buffer cell that drives a net, through the tree's buffers
proc tree_source {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# Functional clock of a tree, by the controller that drives it
proc tree_clock {source} {
  global scan_domains
  set name [plain_name $source]
  foreach {controller clock} $scan_domains {
    if {[string first "$controller." $name] == 0} {
      return $clock
    }
  }
  error "$name drives no tree of a controller"
}

# Nets of a tree, from its source cell down, with the arrival of the given
# clock at each buffer output
proc tree_nets {source clock} {
  global net_depth net_parent
  set found {}
  set output [expr {[regexp {^ICG} [[$source getMaster] getName]] ? "GCLK" : "Y"}]
  set root [[$source findITerm $output] getNet]
  set net_depth($root) 0
  set net_parent($root) ""
  set queue [list $root]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set driver [net_driver $net]
    dict set found $net [clock_arrival [iterm_pin $driver] $clock]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          set net_depth($output) [expr {$net_depth($net) + 1}]
          set net_parent($output) $net
          lappend queue $output
        }
      }
    }
  }
  return $found
}

# Whether a net lies in the branch that a cell drives, where moving the
# cell onto it would close a loop
proc is_below {net inst} {
  global net_parent
  set output [[$inst findITerm [expr {[regexp {^ICG} [[$inst getMaster] getName]] ? "GCLK" : "Y"}]] getNet]
  while {$net ne ""} {
    if {$net eq $output} {
      return 1
    }
    set net $net_parent($net)
  }
  return 0
}

# Median arrival at the ungated registers of a tree
proc register_median {nets clock} {
  set times {}
  dict for {net arrival} $nets {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [regexp {^(DFF|SDF)} [[[$iterm getInst] getMaster] getName]]} {
        set time [clock_arrival [iterm_pin $iterm] $clock]
        if {$time ne ""} {
          lappend times $time
        }
      }
    }
  }
  set times [lsort -real $times]
  return [lindex $times [expr {[llength $times] / 2}]]
}

# The net of the tree that best serves a sink at (x, y) wanting the given
# arrival at its driver's output, counting each um of distance as a ps
proc best_net {nets x y wanted} {
  global dbu cts_distance_weight cts_top_levels cts_added_sinks net_depth added
  set best ""
  set best_cost 1e9
  dict for {net arrival} $nets {
    if {$arrival eq "" || [string match clknet_macro_clock_* [$net getName]]
        || $net_depth($net) < $cts_top_levels} {
      continue
    }
    if {[info exists added($net)] && $added($net) >= $cts_added_sinks} {
      continue
    }
    lassign [iterm_xy [net_driver $net]] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    set cost [expr {abs($arrival - $wanted) + $cts_distance_weight * $distance}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best $net
    }
  }
  return $best
}

# Each macro clock pin gets a buffer of its own beside it, driven from the
# register tree at the level that brings its edge to the registers' median.
array set added {}
set roots [dict create]
set index 0
foreach {iterm old_net} $macro_clocks {
  set source [tree_source $old_net]
  if {$source eq ""} {
    error "no clock source found for [plain_name [$iterm getInst]]"
  }
  if {![dict exists $roots $source]} {
    set clock [tree_clock $source]
    set nets [tree_nets $source $clock]
    dict set roots $source [list $clock $nets [register_median $nets $clock]]
  }
  lassign [dict get $roots $source] clock nets median
  lassign [iterm_xy $iterm] x y
  set y [expr {$y < ([$core yMin] + [$core yMax]) / 2.0 / $dbu ? $y + $cts_macro_buffer_gap : $y - $cts_macro_buffer_gap}]
  set net [best_net $nets $x $y [expr {$median - $cts_macro_buffer_delay}]]
  incr added($net)
  set buffer [add_clock_buffer $cts_macro_buffer macro_clock_$index $x $y $net {}]
  $iterm connect [[$buffer findITerm Y] getNet]
  puts [format "cts: %s/%s on %s (median %.1f ps)" [plain_name [$iterm getInst]] [[$iterm getMTerm] getName] \
    [$net getName] $median]
  incr index
}

# A gated branch starts one gate later than the registers beside it. Its
# gate moves to the net nearby whose arrival makes up the difference, and so
# does a leaf buffer whose registers are early or late. The top levels and
# any net that already took a few extra sinks are left alone, since each
# added load slows every register below.
for {set pass 1} {$pass <= $cts_balance_passes} {incr pass} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set moved 0
  foreach source [dict keys $roots] {
    set clock [tree_clock $source]
    set nets [tree_nets $source $clock]
    set median [register_median $nets $clock]
    dict for {net arrival} $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal]} {
          continue
        }
        set master [[$inst getMaster] getName]
        if {[regexp {^ICG} $master]} {
          set branch [register_median [tree_nets $inst $clock] $clock]
        } elseif {[regexp {^BUF} $master] && ![string match macro_clock_* [$inst getName]]
                  && [[$inst findITerm Y] getNet] ne "NULL"} {
          set branch [register_median [dict create [[$inst findITerm Y] getNet] 0] $clock]
        } else {
          continue
        }
        if {$branch eq ""} {
          continue
        }
        set late [expr {$branch - $median}]
        if {abs($late) < $cts_balance_tolerance} {
          continue
        }
        set wanted [expr {$arrival - $late}]
        lassign [iterm_xy $iterm] x y
        set target [best_net $nets $x $y $wanted]
        if {$target eq "" || [is_below $target $inst]} {
          continue
        }
        if {abs([dict get $nets $target] - $wanted) > abs($late) - $cts_balance_tolerance / 2} {
          continue
        }
        if {$target ne $net} {
          $iterm disconnect
          $iterm connect $target
          incr added($target)
          incr moved
        }
      }
    }
  }
  puts "cts: balance pass $pass moved $moved gates and leaf buffers"
  if {$moved == 0} {
    break
  }
}
protect_clock_cells

# The selects and enables of the protected clock path cells stay unbuffered.
# Hold repair would buffer them at their driver and then stop at the
# protected loads (RSZ-3009).
foreach inst [$block getInsts] {
  if {![$inst isDoNotTouch]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A2 B2 ENA SE A}} {
      $net setDoNotTouch 1
    }
  }
}
detailed_placement

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

# Port budgets count from the mean arrival at the registers, which the SDC
# reads from the built tree once this is set.
set ::clock_tree_built 1
foreach sdc $sdc_files {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The clones of a gate share its enable net, which now reaches all of them.
repair_design
repair_timing -setup -setup_margin $repair_setup_margin -max_buffer_percent $repair_buffer_percent
repair_timing -hold -hold_margin $repair_hold_margin -max_buffer_percent $repair_buffer_percent \
  -max_utilization $repair_max_utilization
detailed_placement
optimize_mirroring
check_placement -verbose -report_file_name $report_dir/cts_check_placement.rpt

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_cts -out_file $report_dir/cts_tree.rpt
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded -digits 1 \
  > $report_dir/cts_setup_paths.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded -digits 1 \
  > $report_dir/cts_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/cts_electrical.rpt

set figures [cell_figures]
dict set figures util_pct [utilization_percent]
foreach {corner clock setup tns hold} [corner_slack] {
  dict set figures wns_ps_${clock}_$corner $setup
  dict set figures tns_ps_${clock}_$corner $tns
  dict set figures hold_ps_${clock}_$corner $hold
}
record_figures cts $figures
foreach {key value} $figures {
  puts [format "cts: %-28s %s" $key $value]
}

write_stage cts
