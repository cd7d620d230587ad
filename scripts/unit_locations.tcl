# ============================================================================
# unit_locations.tcl    where each unit's registers are placed
# ============================================================================

source flow/config.tcl
source flow/lib/report.tcl
source flow/lib/common.tcl

load_libraries
read_db $::env(CHECK_ODB)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_w  [expr {([$core xMax] - [$core xMin]) / double($dbu)}]
set core_h  [expr {([$core yMax] - [$core yMin]) / double($dbu)}]

# Units by instance prefix; registers keep their hierarchical names
set units {
  u_framer.u_ingress u_framer.u_desc_queue u_framer.u_fbuf u_framer.u_prefetch
  u_framer.u_packer u_framer.u_scheduler u_hopplan u_codejump u_scrambler
  u_cdc_out u_tx_out u_ahb u_regs
}

# Register positions per unit
set positions [dict create]
foreach inst [$block getInsts] {
  if {[is_macro $inst]} {
    continue
  }
  set name [$inst getName]
  foreach unit $units {
    if {[string first "$unit." $name] == 0} {
      lassign [$inst getLocation] x y
      dict lappend positions $unit [list [expr {$x / double($dbu) - $core_x0}] [expr {$y / double($dbu) - $core_y0}]]
      break
    }
  }
}

proc percentile {values fraction} {
  set sorted [lsort -real $values]
  set index [expr {min([llength $sorted] - 1, int($fraction * [llength $sorted]))}]
  return [lindex $sorted $index]
}

puts [format "core %.2f x %.2f um, positions from its south-west corner" $core_w $core_h]
puts [format "%-24s %6s %8s %8s %17s %17s" unit cells x_mid y_mid x_10-90% y_10-90%]
set missing 0
foreach unit $units {
  if {![dict exists $positions $unit]} {
    puts [format "%-24s %6s" $unit none]
    incr missing
    continue
  }
  set xs [lmap point [dict get $positions $unit] {lindex $point 0}]
  set ys [lmap point [dict get $positions $unit] {lindex $point 1}]
  puts [format "%-24s %6d %8.1f %8.1f %8.1f-%-8.1f %8.1f-%-8.1f" $unit [llength $xs] \
    [percentile $xs 0.5] [percentile $ys 0.5] [percentile $xs 0.1] [percentile $xs 0.9] \
    [percentile $ys 0.1] [percentile $ys 0.9]]
}
if {$missing > 0} {
  error "unit_locations: $missing units have no placed register"
}
