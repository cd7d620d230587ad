# ============================================================================
# import.tcl    new fan-in cones into the base layout, dead logic out
# ============================================================================

source eco/config.tcl
source flow/lib/report.tcl
source flow/lib/common.tcl
source eco/lib.tcl

load_libraries
read_db $eco_base_odb
source $build_dir/eco_cone.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set before [cell_figures]

# Nets whose pins change lose their wires at the end, and the route step
# connects them afresh.
set changed_nets [dict create]
proc mark_changed {net} {
  global changed_nets
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set changed_nets [$net getName] $net
  }
}

proc connect_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[plain_name $inst] has no pin $pin"
  }
  mark_changed [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  mark_changed $net
}

# ----------------------------------------------------------------------------
# New registers
# ----------------------------------------------------------------------------

# A new register is the scan twin of its synthesized flop, which must be
# the cell of its sibling too. It shares the sibling's clock and scan
# enable nets.
set added {}
foreach entry $cone_registers {
  lassign $entry name kind master
  if {$kind ne "new"} {
    continue
  }
  if {![dict exists $eco_siblings $name]} {
    error "new register $name has no sibling in eco/config.tcl"
  }
  set sibling [find_inst $block [dict get $eco_siblings $name]]
  if {$sibling eq "NULL"} {
    error "sibling [dict get $eco_siblings $name] of $name is not in the base layout"
  }
  if {![regexp {^(DFF[HL]QNx[0-9]+)_ASAP7_75t_([A-Z]+)$} $master -> base flavour]
      || ![dict exists $scan_flop_map $base]} {
    error "no scan twin for $master of $name"
  }
  set scan_master [dict get $scan_flop_map $base]_ASAP7_75t_$flavour
  if {$scan_master ne [[$sibling getMaster] getName]} {
    error "$name maps to $scan_master, its sibling [plain_name $sibling] is [[$sibling getMaster] getName]"
  }
  if {[find_inst $block $name] ne "NULL"} {
    error "register $name is already in the base layout"
  }
  set inst [odb::dbInst_create $block [$db findMaster $scan_master] [string map {[ \\[ ] \\]} $name]]
  foreach pin {CLK SE} {
    connect_pin $inst $pin [[$sibling findITerm $pin] getNet]
  }
  set net [odb::dbNet_create $block ${eco_name}_[regsub -all {[^A-Za-z0-9]+} $name _]_qn]
  connect_pin $inst QN $net
  lappend added $inst
  puts "import: register $name ($scan_master) beside [plain_name $sibling] on [[[$sibling findITerm CLK] getNet] getName]"
}

# ----------------------------------------------------------------------------
# Cone nets and cells
# ----------------------------------------------------------------------------

# Register outputs and ports are the nets that the base layout has on those pins.
set nets [dict create]
foreach entry $cone_nets {
  lassign $entry id kind name pin
  switch $kind {
    cell {
      set net [odb::dbNet_create $block ${eco_name}_net_$id]
    }
    pin {
      set inst [find_inst $block $name]
      if {$inst eq "NULL"} {
        error "cone input $name/$pin is not in the base layout"
      }
      set net [[$inst findITerm $pin] getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block ${eco_name}_[regsub -all {[^A-Za-z0-9]+} $name _]_[string tolower $pin]]
        [$inst findITerm $pin] connect $net
      }
    }
    port {
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "cone input port $name is not in the base layout"
      }
      set net [$bterm getNet]
    }
    default {
      error "unknown cone net kind $kind"
    }
  }
  dict set nets $id $net
}

foreach entry $cone_cells {
  lassign $entry name master pins
  if {[$block findInst $name] ne "NULL"} {
    error "cell $name is already in the base layout"
  }
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  foreach {pin id} $pins {
    connect_pin $inst $pin [dict get $nets $id]
  }
  lappend added $inst
}

# ----------------------------------------------------------------------------
# Register inputs
# ----------------------------------------------------------------------------
set old_inputs {}
foreach entry $cone_registers {
  lassign $entry name kind master id
  set inst [find_inst $block $name]
  set old [[$inst findITerm D] getNet]
  if {$old ne "NULL"} {
    lappend old_inputs $old
  }
  connect_pin $inst D [dict get $nets $id]
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Each new register enters its sibling's chain right after the sibling, or
# right before it where the sibling ends the chain: it takes over the
# scan input of the register that follows, and its own output drives that
# input instead.
set chains [dict create]
set handle [open $eco_base_order]
foreach line [split [string trim [read $handle]] "\n"] {
  lassign $line number name
  dict lappend chains $number $name
}
close $handle

foreach entry $cone_registers {
  lassign $entry name kind
  if {$kind ne "new"} {
    continue
  }
  set sibling [dict get $eco_siblings $name]
  set found ""
  dict for {number order} $chains {
    set index [lsearch -exact $order $sibling]
    if {$index >= 0} {
      set found $number
      break
    }
  }
  if {$found eq ""} {
    error "sibling $sibling of $name is in no scan chain"
  }
  if {$index == [llength $order] - 1} {
    set follower $sibling
  } else {
    set follower [lindex $order [expr {$index + 1}]]
    incr index
  }
  set inst [find_inst $block $name]
  set next [find_inst $block $follower]
  connect_pin $inst SI [[$next findITerm SI] getNet]
  connect_pin $next SI [[$inst findITerm QN] getNet]
  dict set chains $found [linsert $order $index $name]
  puts "import: $name enters chain $found before $follower"
}

# Chain files in the formats of flow/scan.tcl, with the base chains' rows
set handle [open $eco_base_chains]
set base_rows [split [string trim [read $handle]] "\n"]
close $handle
set handle [open $build_dir/scan_chains.txt w]
puts $handle "# Scan chains written by eco/import.tcl from those of the base layout.\
  Each SDFH inverts, so an odd chain inverts its data."
puts $handle [format "%-6s %-9s %-12s %-13s %7s %s" chain domain scan_in scan_out flops parity]
foreach row $base_rows {
  if {![regexp {^([0-9]+)\s+(\S+)\s+(\S+)\s+(\S+)\s+([0-9]+)\s+(true|inverting)$} $row -> number domain in out]} {
    continue
  }
  set length [llength [dict get $chains $number]]
  puts $handle [format "%-6d %-9s %-12s %-13s %7d %s" $number $domain $in $out $length \
    [expr {$length % 2 ? "inverting" : "true"}]]
}
close $handle
set handle [open $build_dir/scan_chains_order.txt w]
foreach number [lsort -integer [dict keys $chains]] {
  foreach name [dict get $chains $number] {
    puts $handle "$number $name"
  }
}
close $handle

# ----------------------------------------------------------------------------
# Dead logic
# ----------------------------------------------------------------------------

# A cell whose outputs drive nothing goes, and then its input nets are
# looked at in turn. Registers, clock gates, macros, clock-tree cells and
# physical cells stay whatever they drive.
proc sweep_keeps {inst} {
  global eco_sweep_keep
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst isDoNotTouch] || [regexp $eco_sweep_keep [$master getName]]} {
    return 1
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

proc net_is_dead {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 0
    }
  }
  return 1
}

set removed [dict create]
set queue $old_inputs
while {[llength $queue] > 0} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {![net_is_dead $net]} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || [sweep_keeps $driver]} {
    continue
  }
  set outputs {}
  set live 0
  foreach iterm [$driver getITerms] {
    set output [$iterm getNet]
    if {[$iterm isOutputSignal] && $output ne "NULL"} {
      lappend outputs $output
      if {![net_is_dead $output]} {
        set live 1
      }
    }
  }
  if {$live} {
    continue
  }
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
      mark_changed [$iterm getNet]
    }
  }
  dict set removed [plain_name $driver] [[$driver getMaster] getName]
  odb::dbInst_destroy $driver
  foreach output $outputs {
    dict unset changed_nets [$output getName]
    odb::dbNet_destroy $output
  }
  lappend queue {*}$inputs
}

# ----------------------------------------------------------------------------
# Wires of the changed nets
# ----------------------------------------------------------------------------
set handle [open $report_dir/eco_nets.txt w]
puts $handle "# Nets whose pins the ECO changed, written by eco/import.tcl"
puts $handle [format "%-40s %5s %s" net pins wires]
set unwired 0
foreach name [lsort [dict keys $changed_nets]] {
  set net [dict get $changed_nets $name]
  set wired [expr {[$net getWire] ne "NULL"}]
  if {$wired} {
    odb::dbWire_destroy [$net getWire]
    incr unwired
  }
  puts $handle [format "%-40s %5d %s" $name [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}] \
    [expr {$wired ? "removed" : "none"}]]
}
close $handle

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
set added_masters [dict create]
foreach inst $added {
  dict incr added_masters [[$inst getMaster] getName]
}
set removed_masters [dict create]
dict for {name master} $removed {
  dict incr removed_masters $master
}

set handle [open $report_dir/eco_import.txt w]
puts $handle "# Cells added and removed by the ECO, written by eco/import.tcl"
puts $handle [format "%-8s %-28s %s" change master instance]
foreach inst $added {
  puts $handle [format "%-8s %-28s %s" added [[$inst getMaster] getName] [plain_name $inst]]
}
dict for {name master} $removed {
  puts $handle [format "%-8s %-28s %s" removed $master $name]
}
puts $handle ""
puts $handle [format "%-28s %6s %8s" master added removed]
foreach master [lsort -unique [concat [dict keys $added_masters] [dict keys $removed_masters]]] {
  set plus [expr {[dict exists $added_masters $master] ? [dict get $added_masters $master] : 0}]
  set minus [expr {[dict exists $removed_masters $master] ? [dict get $removed_masters $master] : 0}]
  puts $handle [format "%-28s %6d %8d" $master $plus $minus]
}
close $handle

# The import starts the ECO's figures afresh, and the later steps add theirs.
set figures [dict create]
dict set figures eco_cells_added [llength $added]
dict set figures eco_cells_removed [dict size $removed]
dict set figures eco_nets_changed [dict size $changed_nets]
dict set figures eco_wires_removed $unwired
dict set figures eco_registers [llength $cone_registers]
set after [cell_figures]
set figures [dict merge $after $figures]
record_figures eco $figures

puts "import: [llength $added] cells added, [dict size $removed] removed, [dict size $changed_nets] nets changed"
puts "import: added   $added_masters"
puts "import: removed $removed_masters"
puts "import: cells [dict get $before cells] before, [dict get $after cells] after"
write_stage eco_import
