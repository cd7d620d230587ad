# ============================================================================
# common.tcl    libraries, databases and supplies for OpenROAD stages
# ============================================================================

proc load_libraries {} {
  global thread_count tech_lef cell_lefs macro_lefs liberty_files macro_liberty platform_dir
  set_thread_count $thread_count
  source $platform_dir/liberty_suppressions.tcl
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  foreach lib [concat $liberty_files $macro_liberty] {
    read_liberty $lib
  }
}

proc load_stage {stage} {
  global build_dir
  load_libraries
  read_db $build_dir/$stage.odb
}

# Constraints and wire estimates at the slow corner. Clock wires are
# estimated on M5, where the tree will run, rather than at the platform's
# average of all layers.
proc load_timing {} {
  global sdc_files rc_script clock_wire_layer
  if {[llength $sdc_files] == 0} {
    error "no SDC given: design.json names none"
  }
  foreach sdc $sdc_files {
    read_sdc $sdc
  }
  source $rc_script
  set_wire_rc -clock -layer $clock_wire_layer
}

# global_connect skips every dont_touch cell with a warning (ODB-0383), so
# the flag of the spares and clock cells is lifted while it runs.
proc connect_supplies {} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch]} {
      $inst setDoNotTouch 0
      lappend held $inst
    }
  }
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
  foreach inst $held {
    $inst setDoNotTouch 1
  }
}

proc write_stage {stage} {
  global build_dir
  connect_supplies
  write_db $build_dir/$stage.odb.tmp
  file rename -force $build_dir/$stage.odb.tmp $build_dir/$stage.odb
}

# Instance names as written in the RTL, without the escapes of the netlist
proc plain_name {object} {
  return [string map {\\ ""} [$object getName]]
}

proc is_macro {inst} {
  return [[$inst getMaster] isBlock]
}

# Standard cells that carry logic, ties included, without taps and fill
proc is_logic_cell {master} {
  set type [$master getType]
  return [expr {[string match CORE* $type] && $type ni {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}}]
}

# Cell counts and areas of the current block, without taps and fill. The
# spare cells count among the cells, and their flops among no flops.
proc cell_figures {} {
  global spare_prefix
  set block [ord::get_db_block]
  set counts [dict create]
  set cells 0
  set spares 0
  set flops 0
  set scan_flops 0
  set macros 0
  set area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set size [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    if {[$master isBlock]} {
      incr macros
      set macro_area [expr {$macro_area + $size}]
      continue
    }
    if {![is_logic_cell $master]} {
      continue
    }
    set name [$master getName]
    dict incr counts $name
    incr cells
    set area [expr {$area + $size}]
    if {[string match "${spare_prefix}_*" [plain_name $inst]]} {
      incr spares
      continue
    }
    if {[regexp {^(DFF|SDF)} $name]} {
      incr flops
    }
    if {[regexp {^SDF} $name]} {
      incr scan_flops
    }
  }
  return [list cells $cells spare_cells $spares std_area_um2 [format %.1f $area] flops $flops scan_flops $scan_flops \
    macros $macros macro_area_um2 [format %.1f $macro_area] slvt_pct [slvt_percent $counts]]
}

# Port sides and spans, used by the floorplan and again by the placement after
# the first global placement
# Every signal pin at the place and size that a reference layout gave it
proc place_fixed_ports {file} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set dbu [$block getDbUnitsPerMicron]
  set handle [open $file]
  set placed 0
  foreach line [split [read $handle] \n] {
    if {![regexp {^pin (\S+) \S+ (\S+) (\S+) (\S+) (\S+) (\S+)$} $line -> name layer x0 y0 x1 y1]} {
      continue
    }
    if {[$block findBTerm $name] eq "NULL"} {
      error "$file places $name, which the design lacks"
    }
    set bterm [$block findBTerm $name]
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer $layer] {*}[lmap value [list $x0 $y0 $x1 $y1] {
      expr {round($value * $dbu)}
    }]
    $bpin setPlacementStatus FIRM
    incr placed
  }
  close $handle
  set signals [llength [lmap bterm [$block getBTerms] {
    expr {[$bterm getSigType] in {POWER GROUND} ? [continue] : 1}
  }]]
  if {$placed != $signals} {
    error "$file places $placed of the design's $signals signal pins"
  }
  puts "pins: $placed pins placed from $file"
}

proc place_ports {} {
  global pin_hor_layer pin_ver_layer pin_west pin_east pin_north pin_south
  global pin_east_span pin_south_span pin_centre_south ram_master fp_macro_halo pin_positions
  set block [ord::get_db_block]
  if {$pin_positions ne ""} {
    place_fixed_ports $pin_positions
    return
  }
  set core [$block getCoreArea]
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  set die_x0 [expr {[$die xMin] / double($dbu)}]
  set die_x1 [expr {[$die xMax] / double($dbu)}]
  set die_y0 [expr {[$die yMin] / double($dbu)}]
  set die_y1 [expr {[$die yMax] / double($dbu)}]
  set mid_x [expr {($die_x0 + $die_x1) / 2.0}]
  set mid_y [expr {($die_y0 + $die_y1) / 2.0}]

  # Middle band between the macro rows
  set band_low $die_y0
  set band_high $die_y1
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $ram_master} {
      continue
    }
    set box [$inst getBBox]
    set low [expr {[$box yMin] / double($dbu)}]
    set high [expr {[$box yMax] / double($dbu)}]
    if {$high < $mid_y} {
      set band_low [expr {max($band_low, $high + $fp_macro_halo)}]
    } else {
      set band_high [expr {min($band_high, $low - $fp_macro_halo)}]
    }
  }

  set groups {west {} east {} north {} south {}}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    foreach side {west east north south} {
      set pattern [set pin_$side]
      if {[regexp $pattern $name]} {
        dict lappend groups $side $name
        break
      }
    }
  }

  set centre [dict get $groups south]
  set centre [lsearch -all -inline -not -exact $centre $pin_centre_south]
  dict set groups south $centre
  place_pin -pin_name $pin_centre_south -layer [lindex $pin_ver_layer 0] -location [list $mid_x $die_y0] \
    -pin_size {0.024 0.240} -force_to_die_boundary

  set_io_pin_constraint -pin_names [dict get $groups west] \
    -region [format "left:%.3f-%.3f" $band_low $band_high]
  set_io_pin_constraint -pin_names [dict get $groups east] \
    -region [format "right:%.3f-%.3f" [expr {$mid_y - $pin_east_span / 2}] [expr {$mid_y + $pin_east_span / 2}]]
  set_io_pin_constraint -pin_names [dict get $groups north] \
    -region [format "top:%.3f-%.3f" $mid_x [expr {$die_x1 - 2.0}]]
  set_io_pin_constraint -pin_names [dict get $groups south] \
    -region [format "bottom:%.3f-%.3f" [expr {$mid_x - $pin_south_span / 2}] [expr {$mid_x + $pin_south_span / 2}]]

  set unassigned 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    set found [expr {$name eq $pin_centre_south}]
    dict for {side names} $groups {
      if {$name in $names} {
        set found 1
      }
    }
    if {!$found} {
      puts "ERROR: port $name belongs to no edge"
      incr unassigned
    }
  }
  if {$unassigned > 0} {
    error "$unassigned ports belong to no edge"
  }

  place_pins -hor_layers $pin_hor_layer -ver_layers $pin_ver_layer -min_distance 2 -min_distance_in_tracks
}

# Clock multiplexers, gates and inverters of the controllers and wrappers
# keep their sizes. Their flops stay free, and the tree builder needs all of
# them free while it reconnects clock pins, so it runs with protect 0.
proc protect_clock_cells {{protect 1}} {
  global clock_cell_pattern
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp $clock_cell_pattern [plain_name $inst]]} {
      continue
    }
    if {$protect && ![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
      incr count
    } else {
      $inst setDoNotTouch 0
    }
  }
  puts "dont_touch on $count clock cells"
}

# Cells, taps and macros over the core, as sign-off counts it
proc utilization_percent {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [is_logic_cell $master] || [$master getType] eq "CORE_WELLTAP"} {
      set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  return [format %.2f [expr {100.0 * $used / ([$core dx] * double([$core dy]))}]]
}

# Worst setup slack, total negative slack and worst hold slack per clock
proc clock_slack {} {
  set result {}
  foreach clock [lsort [lmap item [all_clocks] {get_name $item}]] {
    set setup -
    set tns 0.0
    set hold -
    set paths [find_timing_paths -path_group $clock -path_delay max -group_path_count 100000 \
                 -endpoint_path_count 1 -sort_by_slack]
    if {[llength $paths] > 0} {
      set setup [format %.1f [get_property [lindex $paths 0] slack]]
      foreach path $paths {
        set slack [get_property $path slack]
        if {$slack >= 0} {
          break
        }
        set tns [expr {$tns + $slack}]
      }
    }
    set paths [find_timing_paths -path_group $clock -path_delay min -group_path_count 1 -sort_by_slack]
    if {[llength $paths] > 0} {
      set hold [format %.1f [get_property [lindex $paths 0] slack]]
    }
    lappend result $clock $setup [format %.1f $tns] $hold
  }
  return $result
}
