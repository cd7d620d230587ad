# ============================================================================
# image.tcl    pictures of the ECO's cells on the layout
# ============================================================================

source eco/config.tcl
source flow/lib/report.tcl
source flow/lib/common.tcl
source eco/lib.tcl

load_libraries
read_db $build_dir/final.odb

# Cells that the import added, from its own report
set names {}
set handle [open $report_dir/eco_import.txt]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^added\s+\S+\s+(\S+)$} $line -> name]} {
    lappend names $name
  }
}
close $handle
if {[llength $names] == 0} {
  error "no added cell in $report_dir/eco_import.txt"
}

# Highlight and the box around them
set block [ord::get_db_block]
set xs {}
set ys {}
foreach name $names {
  set inst [find_inst $block $name]
  if {$inst eq "NULL"} {
    error "added cell $name is not in the final layout"
  }
  gui::highlight_inst [$inst getName] 0
  set box [$inst getBBox]
  lappend xs [$box xMin] [$box xMax]
  lappend ys [$box yMin] [$box yMax]
}
set units [$block getDbUnitsPerMicron]
set die_box [$block getDieArea]
set die [lmap value [list [$die_box xMin] [$die_box yMin] [$die_box xMax] [$die_box yMax]] {
  expr {$value / double($units)}
}]
set margin 15.0
set area [list [expr {[tcl::mathfunc::min {*}$xs] / double($units) - $margin}] \
               [expr {[tcl::mathfunc::min {*}$ys] / double($units) - $margin}] \
               [expr {[tcl::mathfunc::max {*}$xs] / double($units) + $margin}] \
               [expr {[tcl::mathfunc::max {*}$ys] / double($units) + $margin}]]

# Wires and the base cells' fill are left out, so that the highlighted
# cells stand out.
set options {}
foreach option {Nets/Signal Nets/Clock Nets/Power Nets/Ground} {
  lappend options -display_option [list $option false]
}
save_image -area $area -width 1800 {*}$options [file normalize $report_dir/eco_cells_detail.png]
save_image -area $die -width 1800 {*}$options [file normalize $report_dir/eco_cells.png]
puts "image: [llength $names] added cells inside $area um"
