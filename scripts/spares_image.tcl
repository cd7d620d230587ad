# ============================================================================
# spares_image.tcl    picture of the spare clusters on a layout
# ============================================================================

source flow/config.tcl
source flow/lib/report.tcl
source flow/lib/common.tcl

load_libraries
read_db $::env(CHECK_ODB)

set block [ord::get_db_block]
set count 0
foreach inst [$block getInsts] {
  if {[string match "${spare_prefix}_*" [plain_name $inst]]} {
    gui::highlight_inst [$inst getName] 0
    incr count
  }
}
if {$count == 0} {
  error "no cell named ${spare_prefix}_* in $::env(CHECK_ODB)"
}

# Wires are left out, so that the highlighted cells stand out.
set options {}
foreach option {Nets/Signal Nets/Clock Nets/Power Nets/Ground} {
  lappend options -display_option [list $option false]
}
set units [$block getDbUnitsPerMicron]
set die_box [$block getDieArea]
set die [lmap value [list [$die_box xMin] [$die_box yMin] [$die_box xMax] [$die_box yMax]] {
  expr {$value / double($units)}
}]
save_image -area $die -width 1200 {*}$options [file normalize $::env(CHECK_IMAGE)]
puts "image: $count spare cells highlighted"
