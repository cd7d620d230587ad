# ============================================================================
# place.tcl    timing-driven placement with scan stitching
# ============================================================================

source flow/config.tcl
source flow/lib/report.tcl
source flow/lib/common.tcl
source flow/scan.tcl

load_stage pdn
load_timing
set_routing_layers -signal $route_min_layer-$route_max_layer -clock $route_clock_min-$route_clock_max
set_dont_use $dont_use_cells

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

# A first placement without timing gives the flop locations for the chains
# and the cell locations for the port order.
global_placement -skip_io -density $place_density
scan_stitch
place_ports

# Controller A sits at the centre, from where its tree reaches every corner
# of the core, and B and the hclk multiplexer beside their ports. Their
# clock-path cells are held there while the rest is placed around them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set anchored {}
foreach {controller anchor} $place_anchors {
  if {$anchor eq "centre"} {
    set x [expr {([$core xMin] + [$core xMax]) / 2}]
    set y [expr {([$core yMin] + [$core yMax]) / 2}]
  } else {
    set box [[$block findBTerm $anchor] getBBox]
    set x [expr {max([$core xMin], min([$core xMax], ([$box xMin] + [$box xMax]) / 2))}]
    set y [expr {max([$core yMin], min([$core yMax], ([$box yMin] + [$box yMax]) / 2))}]
    set inset [expr {round($place_anchor_inset * $dbu)}]
    set x [expr {$x < ([$core xMin] + [$core xMax]) / 2 ? $x + $inset : $x - $inset}]
    set y [expr {$y < ([$core yMin] + [$core yMax]) / 2 ? $y + $inset : $y - $inset}]
  }

  # Out of any macro and its halo, towards the middle band
  set halo [expr {round(($fp_macro_halo + 1.0) * $dbu)}]
  foreach inst [$block getInsts] {
    if {![is_macro $inst]} {
      continue
    }
    set box [$inst getBBox]
    if {$x > [$box xMin] - $halo && $x < [$box xMax] + $halo && $y > [$box yMin] - $halo && $y < [$box yMax] + $halo} {
      set y [expr {$y > ([$core yMin] + [$core yMax]) / 2 ? [$box yMin] - $halo : [$box yMax] + $halo}]
    }
  }

  set offset 0
  foreach inst [$block getInsts] {
    set name [plain_name $inst]
    if {[string first "$controller." $name] != 0 || ![regexp $place_anchor_cells $name]} {
      continue
    }
    $inst setLocation [expr {$x + $offset}] $y
    $inst setPlacementStatus FIRM
    lappend anchored $inst
    incr offset [expr {[[$inst getMaster] getWidth] + round(0.216 * $dbu)}]
  }
}

global_placement -timing_driven -density $place_density
foreach inst $anchored {
  $inst setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# The clusters go in after the chains are stitched, so no spare flop joins
# one, and ahead of the repair, which leaves them alone as dont_touch.
source flow/spares.tcl

# ----------------------------------------------------------------------------
# Electrical repair and legalization
# ----------------------------------------------------------------------------

# The placer's own trial repair stops at dont_touch pins, so the clock cells
# are protected only from here on.
protect_clock_cells

# Every input and output gets a buffer beside its pin, so that the
# integrator's wire sees one small cell and never the logic behind it.
# buffer_ports leaves the clock inputs to the tree.
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# Synthesis leaves one tie cell of each kind for the whole block, and every
# load gets its own before the repair.
foreach tie [list $tie_low_cell $tie_high_cell] {
  repair_tie_fanout [get_lib_pins */[join $tie /]]
}
estimate_parasitics -placement
repair_design
connect_supplies

# The legalizer takes a partial blockage for a hard one, so the channel
# blockages turn soft once global placement has kept the channels sparse.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    $blockage setSoft
  }
}
detailed_placement
optimize_mirroring
check_placement -verbose -report_file_name $report_dir/place_check_placement.rpt

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks \
  > $report_dir/place_check_setup.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 \
  > $report_dir/place_setup_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/place_electrical.rpt

set figures [cell_figures]
dict set figures util_pct [utilization_percent]
foreach {clock setup tns hold} [clock_slack] {
  dict set figures wns_ps_$clock $setup
  dict set figures tns_ps_$clock $tns
  dict set figures hold_ps_$clock $hold
}
record_figures place $figures
foreach {key value} $figures {
  puts [format "place: %-22s %s" $key $value]
}

write_stage place
