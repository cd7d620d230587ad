# ============================================================================
# slvt_share.tcl    share of SLVT cells in a placed design
# ============================================================================

source flow/config.tcl
source flow/lib/report.tcl
source flow/lib/common.tcl

load_libraries
read_db $::env(CHECK_ODB)

# Standard cells only, without macros, taps and fill
set counts [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[is_logic_cell $master]} {
    dict incr counts [$master getName]
  }
}

set flavours [dict create L 0 R 0 SL 0]
dict for {master count} $counts {
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavour]} {
    dict incr flavours $flavour $count
  }
}
set total [tcl::mathop::+ {*}[dict values $flavours]]
if {$total == 0} {
  puts "FAIL  slvt_share  no standard cells in $::env(CHECK_ODB)"
  exit 1
}

dict for {flavour count} $flavours {
  puts [format "%-5s %7d  %5.1f%%" [dict get $vt_names $flavour] $count [expr {100.0 * $count / $total}]]
}
set share [expr {double([dict get $flavours SL]) / $total}]
set verdict [expr {$share <= $limit_slvt_share ? "PASS" : "FAIL"}]
puts [format "%s  slvt_share  %.1f%% of %d cells, limit %.0f%%" $verdict [expr {100.0 * $share}] $total \
  [expr {100.0 * $limit_slvt_share}]]
if {$verdict eq "FAIL"} {
  exit 1
}
