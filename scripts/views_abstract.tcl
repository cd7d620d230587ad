# ============================================================================
# views_abstract.tcl    outline and pins of the database and the LEF
# ============================================================================

source flow/config.tcl
source flow/lib/views.tcl

set dump_file $view_work_dir/pins.txt

read_db $build_dir/final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc nm {value} {
  global dbu
  return [expr {round($value * 1000.0 / $dbu)}]
}

# ----------------------------------------------------------------------------
# Database, in nm from the lower left corner of the outline
# ----------------------------------------------------------------------------

set handle [open $dump_file w]
set die [$block getDieArea]
set x0 [$die xMin]
set y0 [$die yMin]
puts $handle "outline db 0 0 [nm [$die dx]] [nm [$die dy]]"
foreach bterm [$block getBTerms] {
  puts $handle "port db [$bterm getName] [string tolower [$bterm getIoType]] [string tolower [$bterm getSigType]]"
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $handle [format "pin db %s %s %d %d %d %d" [$bterm getName] [[$box getTechLayer] getName] \
        [nm [expr {[$box xMin] - $x0}]] [nm [expr {[$box yMin] - $y0}]] \
        [nm [expr {[$box xMax] - $x0}]] [nm [expr {[$box yMax] - $y0}]]]
    }
  }
}
close $handle

# ----------------------------------------------------------------------------
# Abstract, read as the chip reads it, after the technology
# ----------------------------------------------------------------------------

set lef_file [view_file lef]
set libraries_before [llength [[ord::get_db] getLibs]]
read_lef $lef_file
set master [[ord::get_db] findMaster $design_top]
if {[llength [[ord::get_db] getLibs]] == $libraries_before || $master eq "NULL"} {
  error "views: $lef_file holds no macro $design_top"
}

set handle [open $dump_file a]
puts $handle "outline lef 0 0 [nm [$master getWidth]] [nm [$master getHeight]]"
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      puts $handle [format "pin lef %s %s %d %d %d %d" [$mterm getName] [[$box getTechLayer] getName] \
        [nm [$box xMin]] [nm [$box yMin]] [nm [$box xMax]] [nm [$box yMax]]]
    }
  }
}
close $handle
puts "views: outline and pins of $lef_file and the database in $dump_file"
