# ============================================================================
# floorplan.tcl    scan swap, core outline, macros, ports and taps
# ============================================================================

source flow/config.tcl
source flow/lib/report.tcl
source flow/lib/common.tcl
source flow/scan.tcl

load_libraries
read_verilog $build_dir/synth.v
link_design $design_top

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------
set scan_figures [scan_swap]

# ----------------------------------------------------------------------------
# Core outline
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set figures [cell_figures]
set std_area [dict get $figures std_area_um2]
set macro_area [dict get $figures macro_area_um2]

set banks {}
set pages {}
set fifos {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [plain_name $inst]
  if {$master eq $ram_master && [regexp $fp_bank_pattern $name -> index]} {
    lappend banks [list $index $inst]
  } elseif {$master eq $ram_master && [regexp $fp_page_pattern $name -> index]} {
    lappend pages [list $index $inst]
  } elseif {$master eq $regfile_master && [regexp $fp_fifo_pattern $name -> half]} {
    lappend fifos [list [expr {$half eq "lo" ? 0 : 1}] $inst]
  } elseif {[is_macro $inst]} {
    error "macro $name ($master) has no place in the floorplan"
  }
}
if {[llength $banks] != 2 * $fp_banks_per_row || [llength $pages] != 2 || [llength $fifos] != 2} {
  error "found [llength $banks] frame buffer banks, [llength $pages] plan pages and [llength $fifos] FIFO halves"
}
set banks [lsort -integer -index 0 $banks]
set pages [lsort -integer -index 0 $pages]
set fifos [lsort -integer -index 0 $fifos]

set ram [[ord::get_db] findMaster $ram_master]
set ram_width [expr {[$ram getWidth] / double($dbu)}]
set ram_height [expr {[$ram getHeight] / double($dbu)}]
set regfile [[ord::get_db] findMaster $regfile_master]
set fifo_width [expr {[$regfile getWidth] / double($dbu)}]
set fifo_height [expr {[$regfile getHeight] / double($dbu)}]

# The area sets the outline. The outline must still hold a row of macros
# with its channels, and between the rows the FIFO stack with a halo above
# and below. Where it cannot, it grows and utilization falls below target.
set core_area [expr {($std_area + $macro_area) / $fp_utilization}]
set core_width [expr {sqrt($core_area * $fp_aspect_ratio)}]
set row_length [expr {($fp_banks_per_row + 1) * $ram_width + ($fp_banks_per_row / 2 + 1) * $fp_channel}]
set minimum_height [expr {2 * $ram_height + 2 * $fifo_height + $fp_fifo_gap + 2 * $fp_macro_halo + 2 * $row_height}]
set core_width [expr {max($core_width, $row_length, $minimum_height * $fp_aspect_ratio)}]
set core_height [expr {$core_width / $fp_aspect_ratio}]
if {[llength $fp_core_size] == 2} {
  lassign $fp_core_size core_width core_height
  if {$core_width < $row_length || $core_height < $minimum_height} {
    error "the fixed core $fp_core_size cannot hold the macro rows"
  }
}

# Macro pins lie on M4 at the same phase, and must fall on an M4 track. The
# row grid and the track pitch meet every eight rows, so the north row takes
# the nearest row that puts its pins on track, and the core top follows it.
proc pin_on_track {master orient y} {
  global macro_pin_track dbu
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {SIGNAL CLOCK}} {
      set box [$mterm getBBox]
      break
    }
  }
  set centre [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$orient in {MX R180}} {
    set centre [expr {[$master getHeight] - $centre}]
  }
  lassign $macro_pin_track offset pitch
  return [expr {($y + $centre - round($offset * $dbu)) % round($pitch * $dbu) == 0}]
}

set core_width [expr {ceil($core_width / $site_width - 1e-6) * $site_width}]
set row [expr {round($row_height * $dbu)}]
set margin [expr {round($fp_core_margin * $dbu)}]
set target [expr {round($core_height * $dbu) - [$ram getHeight]}]
set lowest [expr {round(($minimum_height - $ram_height) * $dbu)}]
set north_rows ""
for {set step 0} {$step <= 8 && $north_rows eq ""} {incr step} {
  foreach rows [list [expr {int(floor($target / double($row))) - $step}] [expr {int(ceil($target / double($row))) + $step}]] {
    if {$north_rows eq "" && $rows * $row >= $lowest && [pin_on_track $ram R180 [expr {$margin + $rows * $row}]]} {
      set north_rows $rows
    }
  }
}
if {$north_rows eq ""} {
  error "no row puts the north macro pins on an M4 track"
}
set core_height [expr {ceil(($north_rows * $row + [$ram getHeight]) / double($row)) * $row_height}]
if {[llength $fp_core_size] == 2 && abs($core_height - [lindex $fp_core_size 1]) > 0.001} {
  error "the fixed core height [lindex $fp_core_size 1] um puts no north macro pin on a track"
}
set die_width [expr {$core_width + 2 * $fp_core_margin}]
set die_height [expr {$core_height + 2 * $fp_core_margin}]

initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $fp_core_margin $fp_core_margin \
                [expr {$fp_core_margin + $core_width}] [expr {$fp_core_margin + $core_height}]]
source $track_script

set planned [expr {100.0 * ($std_area + $macro_area) / ($core_width * $core_height)}]
puts [format "floorplan: core %.3f x %.3f um, %.1f um2 cells and %.1f um2 macros, %.2f%% utilization" \
  $core_width $core_height $std_area $macro_area $planned]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# Macro origins on the site grid of the core, never closer than asked
proc snap_x {x} {
  global fp_core_margin site_width
  return [expr {$fp_core_margin + ceil(($x - $fp_core_margin) / $site_width - 1e-9) * $site_width}]
}

# Origins on the row grid with the pins on track, searched downwards or
# upwards from y
proc snap_y {master orient y direction} {
  global fp_core_margin row_height dbu
  set start [expr {floor(($y - $fp_core_margin) / $row_height + 1e-9)}]
  if {$direction > 0} {
    set start [expr {ceil(($y - $fp_core_margin) / $row_height - 1e-9)}]
  }
  for {set step 0} {$step < 8} {incr step} {
    set rows [expr {int($start) + $direction * $step}]
    if {[pin_on_track $master $orient [expr {round(($fp_core_margin + $rows * $row_height) * $dbu)}]]} {
      return [expr {$fp_core_margin + $rows * $row_height}]
    }
  }
  error "no row near $y puts the pins of [$master getName] on track"
}

set x0 $fp_core_margin
set y0 $fp_core_margin
set x1 [expr {$fp_core_margin + $core_width}]
set y1 [expr {$fp_core_margin + $core_height}]
set north_y [expr {$fp_core_margin + $north_rows * $row_height}]
set south_y [snap_y $ram R0 $y0 1]

# North row faces down (R180 and MX), the south row up (MY and R0). In each
# facing pair the west macro has its pins on the east and the east macro on
# the west, around one channel.
set channels {}
set x $x0
for {set pair 0} {$pair < $fp_banks_per_row / 2} {incr pair} {
  set west_x [snap_x $x]
  set east_x [snap_x [expr {$west_x + $ram_width + $fp_channel}]]
  set north_west [lindex $banks [expr {2 * $pair}] 1]
  set north_east [lindex $banks [expr {2 * $pair + 1}] 1]
  set south_west [lindex $banks [expr {$fp_banks_per_row + 2 * $pair}] 1]
  set south_east [lindex $banks [expr {$fp_banks_per_row + 2 * $pair + 1}] 1]
  place_macro -macro_name [$north_west getName] -location [list $west_x $north_y] -orientation R180 -exact
  place_macro -macro_name [$north_east getName] -location [list $east_x $north_y] -orientation MX -exact
  place_macro -macro_name [$south_west getName] -location [list $west_x $south_y] -orientation MY -exact
  place_macro -macro_name [$south_east getName] -location [list $east_x $south_y] -orientation R0 -exact
  lappend channels [list [expr {$west_x + $ram_width}] $east_x]
  set x [expr {$east_x + $ram_width}]
}

# Plan pages, back to back with the last pair and with a channel of their own
set page_x [snap_x $x]
place_macro -macro_name [[lindex $pages 0 1] getName] -location [list $page_x $north_y] -orientation R180 -exact
place_macro -macro_name [[lindex $pages 1 1] getName] -location [list $page_x $south_y] -orientation MY -exact
lappend channels [list [expr {$page_x + $ram_width}] [expr {$page_x + $ram_width + $fp_channel}]]

# FIFO halves stacked at mid-height, pins facing the east edge
set fifo_x [expr {$fp_core_margin + floor(($core_width - $fp_fifo_east_space - $fifo_width) / $site_width) * $site_width}]
set mid_y [expr {($y0 + $y1) / 2.0}]
set low_y [snap_y $regfile MY [expr {$mid_y - $fifo_height - $fp_fifo_gap / 2.0}] -1]
set high_y [snap_y $regfile MY [expr {$low_y + $fifo_height + $fp_fifo_gap}] 1]
place_macro -macro_name [[lindex $fifos 0 1] getName] -location [list $fifo_x $low_y] -orientation MY -exact
place_macro -macro_name [[lindex $fifos 1 1] getName] -location [list $fifo_x $high_y] -orientation MY -exact

foreach inst [$block getInsts] {
  if {[is_macro $inst]} {
    $inst setPlacementStatus FIRM
  }
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

# The pin channels are kept at a low density for the memories' hold buffers
# and registers. Rows are cut around every macro when the taps go in.
foreach channel $channels {
  lassign $channel left right
  foreach row_y [list $north_y $south_y] {
    create_blockage -region [list $left $row_y $right [expr {$row_y + $ram_height}]] \
      -max_density $fp_channel_density
  }
}

# ----------------------------------------------------------------------------
# Ports and taps
# ----------------------------------------------------------------------------
place_ports

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $fp_macro_halo -halo_width_y $fp_macro_halo

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
set figures [cell_figures]
dict set figures util_pct [utilization_percent]
dict set figures planned_util_pct [format %.2f $planned]
dict set figures core_um [format %.3fx%.3f $core_width $core_height]
dict set figures clock_gates_on_scan_en [dict get $scan_figures gates]
dict set figures flops_not_scanned [dict get $scan_figures kept]
dict set figures clock_gates_constant [dict get $scan_figures stopped]
record_figures floorplan $figures

write_stage floorplan
