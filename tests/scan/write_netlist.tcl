# ============================================================================
# write_netlist.tcl    scan netlist from a placed or routed database
# ============================================================================

source flow/config.tcl
source flow/lib/common.tcl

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

write_verilog -remove_cells $physical $netlist_file
puts "netlist: $netlist_file"
