# ============================================================================
# cone.tcl    fan-in cones of the changed registers in the new netlist
# ============================================================================

source eco/config.tcl
source flow/lib/common.tcl
source eco/lib.tcl

load_libraries
read_verilog $build_dir/synth.v
link_design $design_top
set block [ord::get_db_block]

# Driver of a net, empty for a port
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Synthesis buffers a signal for the fanout that it has in the new netlist.
# In the cone that fanout is not there, so the cone reads the signal ahead
# of its buffers.
proc source_net {net} {
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------
set registers [read_registers $build_dir/eco_registers.txt]
set start {}
foreach {register kind} $registers {
  set inst [find_inst $block $register]
  if {$inst eq "NULL"} {
    error "register $register is not in the new netlist"
  }
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} {
    error "register $register has no D net"
  }
  lappend start [source_net $net]
}

# ----------------------------------------------------------------------------
# Cones
# ----------------------------------------------------------------------------

# Each net back from a D pin is driven by a cell of the cone, or by a
# register, macro or port, which the base layout has under the same name.
set net_ids [dict create]
set net_table {}
set cells {}
set queue $start
while {[llength $queue] > 0} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[dict exists $net_ids [$net getName]]} {
    continue
  }
  set id [dict size $net_ids]
  dict set net_ids [$net getName] $id

  set driver [net_driver $net]
  if {$driver eq ""} {
    set ports [$net getBTerms]
    if {[llength $ports] == 0 || [[lindex $ports 0] getIoType] ne "INPUT"} {
      error "net [$net getName] has no driver"
    }
    lappend net_table [list $id port [[lindex $ports 0] getName]]
    continue
  }

  set inst [$driver getInst]
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp $eco_boundary_cells [$master getName]]} {
    lappend net_table [list $id pin [plain_name $inst] [[$driver getMTerm] getName]]
    continue
  }
  lappend net_table [list $id cell]
  if {[lsearch -exact -index 0 $cells [$inst getName]] >= 0} {
    continue
  }
  lappend cells [list [$inst getName] [$master getName]]
  foreach iterm [$inst getITerms] {
    set input [$iterm getNet]
    if {[$iterm isInputSignal] && $input ne "NULL"} {
      lappend queue [source_net $input]
    }
  }
}

if {[llength $cells] > $eco_cell_limit} {
  error "[llength $cells] cells in the fan-in cones, more than the limit of $eco_cell_limit"
}

# ----------------------------------------------------------------------------
# Cone file
# ----------------------------------------------------------------------------

# Cells take new names, since the numbered names of the new netlist repeat
# those of the base. Nets go by number.
set handle [open $build_dir/eco_cone.tcl.tmp w]
puts $handle "# Fan-in cones of the ECO registers, written by eco/cone.tcl"
puts $handle "# net: id kind (cell, pin instance pin, port name)"
puts $handle "# cell: name master {pin net ...}"
puts $handle "# register: name kind master D-net"
puts $handle "set cone_nets \{"
foreach entry $net_table {
  puts $handle "  [list $entry]"
}
puts $handle "\}"
puts $handle "set cone_cells \{"
foreach cell $cells {
  lassign $cell name master
  set inst [$block findInst $name]
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {[$iterm isInputSignal]} {
      set net [source_net $net]
    }
    if {[dict exists $net_ids [$net getName]]} {
      lappend pins [[$iterm getMTerm] getName] [dict get $net_ids [$net getName]]
    }
  }
  puts $handle "  [list [list ${eco_name}_[regsub -all {[^A-Za-z0-9]+} [string trim $name _] _] $master $pins]]"
}
puts $handle "\}"
puts $handle "set cone_registers \{"
foreach {register kind} $registers {
  set inst [find_inst $block $register]
  set net [source_net [[$inst findITerm D] getNet]]
  puts $handle "  [list [list $register $kind [[$inst getMaster] getName] [dict get $net_ids [$net getName]]]]"
}
puts $handle "\}"
close $handle
file rename -force $build_dir/eco_cone.tcl.tmp $build_dir/eco_cone.tcl

set masters [dict create]
foreach cell $cells {
  dict incr masters [lindex $cell 1]
}
puts "cone: [llength $cells] cells, [dict size $net_ids] nets"
dict for {master count} $masters {
  puts [format "cone:   %-24s %3d" $master $count]
}
