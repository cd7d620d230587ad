# ============================================================================
# cts.tcl    clock trunks, leaf drivers, tree and timing repair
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
# Trunks
# ----------------------------------------------------------------------------

# The controllers' cells are free while their clock pins are rewired.
protect_clock_cells 0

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
set index 0
foreach target $scan_targets {
  lassign [iterm_xy $target] x1 y1
  set length [expr {abs($x1 - $scan_x) + abs($y1 - $scan_y)}]
  set stages [expr {max(0, int(ceil($length / $cts_trunk_spacing)) - 1)}]
  set loads [list $target]
  for {set stage $stages} {$stage >= 0} {incr stage -1} {
    set fraction [expr {$stage / double($stages + 1)}]
    set x [expr {$scan_x + ($x1 - $scan_x) * $fraction}]
    set y [expr {$scan_y + ($y1 - $scan_y) * $fraction}]
    set buffer [add_clock_buffer $cts_scan_buffer trunk_scan_${index}_$stage $x $y $scan_net $loads]
    set loads [list [$buffer findITerm A]]
  }
  set prefix [lindex [split [plain_name [$target getInst]] .] 0].
  foreach side $scan_sides {
    if {[string first $prefix [plain_name [$side getInst]]] == 0} {
      $side disconnect
      $side connect [$target getNet]
    }
  }
  puts [format "cts: scan trunk to %s, %.0f um in %d stages" [plain_name [$target getInst]] $length [expr {$stages + 1}]]
  incr index
}

# ----------------------------------------------------------------------------
# Leaf drivers
# ----------------------------------------------------------------------------

# Each register, gated or not, hangs on a leaf driver next to it: its own
# clock gate, a copy of that gate, or a buffer. Every path from a controller
# then crosses the same number of stages, and the builder only has to
# balance the leaf drivers' inputs.

# Sinks split into groups of at most the given count and width, by halving
# the longer side of their box each time
proc split_sinks {sinks size diameter} {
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
  if {[llength $sinks] <= $size && max($width, $height) <= $diameter} {
    return [list $sinks]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lmap item [lsort -real -index $axis $placed] {lindex $item 0}]
  set half [expr {[llength $sorted] / 2}]
  set low [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $size $diameter]
  set high [split_sinks [lrange $sorted $half end] $size $diameter]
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

# Loads of a net, apart from the given cells, each of which must be a
# register's clock pin
proc register_pins {net {skip {}}} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [$iterm getInst] in $skip} {
      continue
    }
    if {![regexp {^(DFF|SDF)} [[[$iterm getInst] getMaster] getName]] || [[$iterm getMTerm] getName] ne "CLK"} {
      error "[$net getName] drives [plain_name [$iterm getInst]]/[[$iterm getMTerm] getName], not a clock pin"
    }
    lappend pins $iterm
  }
  return $pins
}

# Cell for a group of the given count from a table of limits and masters
proc sized_master {table count} {
  foreach {limit master} $table {
    if {$count <= $limit} {
      return $master
    }
  }
  return [lindex $table end]
}

proc output_pin {inst} {
  return [$inst findITerm [expr {[regexp {^ICG} [[$inst getMaster] getName]] ? "GCLK" : "Y"}]]
}

proc input_pin {inst} {
  return [$inst findITerm [expr {[regexp {^ICG} [[$inst getMaster] getName]] ? "CLK" : "A"}]]
}

# Nets that the builder gets: the controllers' outputs and the hclk
# multiplexer's
set builder_nets {}
foreach inst [$block getInsts] {
  if {[regexp {^ICG} [[$inst getMaster] getName]] && [regexp {^u_occ_} [plain_name $inst]]} {
    lappend builder_nets [[$inst findITerm GCLK] getNet]
  }
}
lappend builder_nets [[find_iterm $cts_hclk_cell Y] getNet]

set leaf_drivers {}
set macro_drivers {}

# Macro clock pins
# A macro's 25 fF pin gets a buffer of its own beside it, on the side that
# faces the core's middle band.
set index 0
foreach inst [$block getInsts] {
  if {![is_macro $inst]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni $cts_macro_pins} {
      continue
    }
    set net [$iterm getNet]
    if {$net ni $builder_nets} {
      error "[plain_name $inst]/[[$iterm getMTerm] getName] is not on a controller's output"
    }
    lassign [iterm_xy $iterm] x y
    if {$y < ([$core yMin] + [$core yMax]) / 2.0 / $dbu} {
      set y [expr {$y + $cts_macro_buffer_gap}]
    } else {
      set y [expr {$y - $cts_macro_buffer_gap}]
    }
    set driver [add_clock_buffer $cts_macro_buffer macro_clock_$index $x $y $net [list $iterm]]
    lappend leaf_drivers $driver
    lappend macro_drivers $driver
    incr index
  }
}
puts "cts: $index macro clock pins behind a buffer each"

# Gated registers
# A gate with more registers than one group is cloned, one copy at the
# centre of each group, all on the same enables.
set gates 0
set clones 0
foreach inst [$block getInsts] {
  if {![regexp {^ICG} [[$inst getMaster] getName]] || [regexp {^u_occ_} [plain_name $inst]]} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    continue
  }
  if {[[$inst findITerm CLK] getNet] ni $builder_nets} {
    error "gate [plain_name $inst] is not driven by a controller"
  }
  set sinks [register_pins $net]
  if {[llength $sinks] == 0} {
    continue
  }
  set groups [split_sinks $sinks $cts_leaf_group $cts_leaf_diameter]
  set first [lindex $groups 0]
  $inst swapMaster [[ord::get_db] findMaster [sized_master $cts_gate_sizes [llength $first]]]
  lappend leaf_drivers $inst
  lassign [group_centre $first] x y
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  set part 1
  foreach group [lrange $groups 1 end] {
    set master [[ord::get_db] findMaster [sized_master $cts_gate_sizes [llength $group]]]
    set clone [odb::dbInst_create $block $master "[$inst getName]_part$part"]
    lappend leaf_drivers $clone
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
puts "cts: $gates gates with $clones copies"

# Ungated registers
set buffers 0
foreach net $builder_nets {
  set registers [register_pins $net $leaf_drivers]
  if {[llength $registers] == 0} {
    continue
  }
  foreach group [split_sinks $registers $cts_leaf_group $cts_leaf_diameter] {
    lassign [group_centre $group] x y
    lappend leaf_drivers [add_clock_buffer [sized_master $cts_leaf_buffers [llength $group]] clkleaf_$buffers $x $y $net $group]
    incr buffers
  }
}
puts "cts: $buffers leaf buffers for the ungated registers"

# ----------------------------------------------------------------------------
# Tree synthesis
# ----------------------------------------------------------------------------

# The builder gets only the controllers' outputs, whose loads are now all
# leaf drivers, and leaves the trunks as they are. It moves the cell that
# drives each of its nets to the centre of that net's loads, so the
# controllers' last cells are held in place while it runs. Otherwise the
# hclk multiplexer would leave its pin and controller A the core's centre.
set builder_names {}
set drivers {}
foreach net $builder_nets {
  lappend builder_names [$net getName]
  set driver [[net_driver $net] getInst]
  $driver setPlacementStatus FIRM
  lappend drivers $driver
}
puts "cts: [llength $builder_names] nets for the tree builder"
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer -clk_nets $builder_names {*}$cts_arguments
foreach driver $drivers {
  $driver setPlacementStatus PLACED
}

# A root whose branches reach far to both sides is split in two, one copy
# for each side, since the far branches would otherwise see a slow edge.
foreach net $builder_nets {
  foreach iterm [$net getITerms] {
    set root [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {^BUF} [[$root getMaster] getName]]} {
      continue
    }
    lassign [iterm_xy [$root findITerm Y]] x y
    set east {}
    set reach_east 0.0
    set reach_west 0.0
    foreach load [[[$root findITerm Y] getNet] getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      lassign [iterm_xy $load] load_x load_y
      set distance [expr {abs($load_x - $x) + abs($load_y - $y)}]
      if {$load_x > $x} {
        lappend east $load
        set reach_east [expr {max($reach_east, $distance)}]
      } else {
        set reach_west [expr {max($reach_west, $distance)}]
      }
    }
    if {min($reach_east, $reach_west) > $cts_root_reach} {
      add_clock_buffer [[$root getMaster] getName] [$root getName]_east [expr {$x + 1.0}] $y $net $east
      puts [format "cts: root %s split, %.0f um west and %.0f um east" [$root getName] $reach_west $reach_east]
    }
  }
}

# ----------------------------------------------------------------------------
# Macro clock offset
# ----------------------------------------------------------------------------

# Each macro buffer moves up the tree to the input net of the tree buffer
# that drives it, as many levels as set, and stops below the controller.
foreach driver $macro_drivers {
  for {set level 0} {$level < $cts_macro_levels_up} {incr level} {
    set net [[input_pin $driver] getNet]
    set above [[net_driver $net] getInst]
    if {![regexp {^BUF} [[$above getMaster] getName]] || [$above isDoNotTouch]} {
      break
    }
    [input_pin $driver] disconnect
    [input_pin $driver] connect [[$above findITerm A] getNet]
  }
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Leaf balance
# ----------------------------------------------------------------------------

# The builder balances the leaf drivers' inputs, but not the drivers
# themselves, whose loads run from one register to a macro pin. Each driver
# therefore steps one size per pass towards the median arrival at the
# registers of its clock. A driver whose loads see more than the slew limit
# steps up instead, and never comes back below that size.

# Latest arrival and worst slew at the loads of a driver
proc leaf_timing {inst clock} {
  set latest ""
  set slew 0.0
  foreach iterm [[[output_pin $inst] getNet] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set pin [iterm_pin $iterm]
    set time [clock_arrival $pin $clock]
    if {$time ne "" && ($latest eq "" || $time > $latest)} {
      set latest $time
    }
    set slew [expr {max($slew, [get_property $pin slew_max])}]
  }
  return [list $latest $slew]
}

set leaves {}
foreach inst $leaf_drivers {
  set family [expr {[regexp {^ICG} [[$inst getMaster] getName]] ? $cts_gate_family : $cts_buffer_family}]
  set size [lsearch -exact $family [[$inst getMaster] getName]]
  if {$size < 0} {
    error "[plain_name $inst] is a [[$inst getMaster] getName], which its family lacks"
  }
  set clock [scan_domain [input_pin $inst]]
  if {$clock eq ""} {
    error "no controller drives [plain_name $inst]"
  }
  lappend leaves [list $inst $family $clock]
  set smallest($inst) 0
  set current($inst) $size
}

for {set pass 1} {$pass <= $cts_leaf_passes} {incr pass} {
  sta::worst_slack_cmd max
  set arrivals [dict create]
  set macro_arrivals [dict create]
  foreach leaf $leaves {
    lassign $leaf inst family clock
    set measured($inst) [leaf_timing $inst $clock]
    if {[lindex $measured($inst) 0] eq ""} {
      error "$clock does not reach the loads of [plain_name $inst]"
    }
    if {$inst ni $macro_drivers} {
      dict lappend arrivals $clock [lindex $measured($inst) 0]
    } else {
      dict lappend macro_arrivals $clock [lindex $measured($inst) 0]
    }
  }
  set medians [dict map {clock times} $arrivals {
    lindex [lsort -real $times] [expr {[llength $times] / 2}]
  }]
  set earliest [dict map {clock times} $arrivals {
    tcl::mathfunc::min {*}$times
  }]
  set resized 0
  foreach leaf $leaves {
    lassign $leaf inst family clock
    set median [dict get $medians $clock]
    lassign $measured($inst) latest slew
    set size $current($inst)

    # A macro buffer aims the offset ahead of the median, but never ahead
    # of the earliest register leaf, so that the offset costs no skew.
    if {$inst in $macro_drivers} {
      set median [expr {max($median - $cts_macro_offset, [dict get $earliest $clock] + $cts_leaf_tolerance)}]
    }
    if {$slew > $cts_leaf_slew} {
      set smallest($inst) [expr {min($size + 1, [llength $family] - 1)}]
      set size $smallest($inst)
    } elseif {$latest > $median + $cts_leaf_tolerance} {
      set size [expr {min($size + 1, [llength $family] - 1)}]
    } elseif {$latest < $median - $cts_leaf_tolerance} {
      set size [expr {max($size - 1, $smallest($inst))}]
    }
    if {$size != $current($inst)} {
      $inst swapMaster [[ord::get_db] findMaster [lindex $family $size]]
      set current($inst) $size
      incr resized
    }
  }
  set spread [lmap {clock times} $arrivals {
    format "%s %.0f-%.0f" $clock [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]
  }]
  set macro_spread [lmap {clock times} $macro_arrivals {
    format "%s %.0f-%.0f" $clock [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]
  }]
  puts "cts: leaf pass $pass resized $resized of [llength $leaves], arrivals [join $spread {, }],\
    macros [join $macro_spread {, }]"
  if {$resized == 0} {
    break
  }
}

# Skew of each domain over its leaves, macro buffers included, estimated on
# placement. The stage stops here rather than route a tree over the limit.
dict for {clock times} $arrivals {
  if {[dict exists $macro_arrivals $clock]} {
    lappend times {*}[dict get $macro_arrivals $clock]
  }
  set skew [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
  puts [format "cts: %s leaves and macro pins within %.1f ps" $clock $skew]
  if {$skew > $limit_skew_ps} {
    error [format "%s skew %.1f ps over the limit of %d ps" $clock $skew $limit_skew_ps]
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
scan_reorder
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

# The copies of a gate share its enable net, which now reaches all of them.
# Every net is held below the Liberty slew limit by the given margin.
repair_design -slew_margin $cts_slew_margin
repair_timing -setup -setup_margin $repair_setup_margin -max_buffer_percent $repair_buffer_percent
repair_hold -hold_margin $repair_hold_margin -max_buffer_percent $repair_buffer_percent \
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
