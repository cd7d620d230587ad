# ============================================================================
# write_netlist.tcl    scan netlist from a placed or routed database
# ============================================================================

source flow/config.tcl
source flow/lib/common.tcl
source flow/scan.tcl

set odb_file     $::env(SCAN_ODB)
set netlist_file $::env(SCAN_NETLIST)

# Libraries as the flow stages read them
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_db $odb_file

# Taps, fill and decaps have supply pins only and no simulation model.
set physical {}
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {$inst getMaster}]] {
  set signals [lmap mterm [$master getMTerms] {expr {[$mterm getSigType] ni {POWER GROUND}}}]
  if {[lsearch $signals 1] < 0} {
    lappend physical [$master getName]
  }
}
puts "netlist: leaving out [join $physical { }]"

# The chains walked from each scan_in port must be those of the order file.
set listed [dict create]
set handle [open $::env(SCAN_ORDER)]
foreach line [split [read $handle] \n] {
  if {[llength $line] == 2} {
    dict lappend listed [lindex $line 0] [lindex $line 1]
  }
}
close $handle
set differences 0
dict for {number flops} [scan_walk] {
  set names [lmap inst $flops {plain_name $inst}]
  set expected [expr {[dict exists $listed $number] ? [dict get $listed $number] : {}}]
  if {$names ne $expected} {
    set position 0
    while {[lindex $names $position] eq [lindex $expected $position]} {
      incr position
    }
    puts "netlist: chain $number differs from flop $position on:\
      [lindex $names $position] in the database, [lindex $expected $position] in the file"
    incr differences
  }
  dict unset listed $number
}
foreach number [dict keys $listed] {
  puts "netlist: chain $number of the file is not in the database"
  incr differences
}
if {$differences == 0} {
  puts "netlist: chains follow $::env(SCAN_ORDER)"
}

write_verilog -remove_cells $physical $netlist_file
puts "netlist: $netlist_file"
