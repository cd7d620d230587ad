# ============================================================================
# check_pins.tcl    die, core and pins against a reference
# ============================================================================

source flow/config.tcl
source flow/lib/common.tcl

load_libraries
read_db $::env(CHECK_ODB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  global dbu
  return [format %.3f [expr {$value / double($dbu)}]]
}

proc box_text {box} {
  return [join [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {microns $value}]]
}

# Outline, then each signal pin with its direction, layer and shape, in the
# order of the edge from the south-west corner anticlockwise, then the
# supply pins
set lines [list "die [box_text [$block getDieArea]]" "core [box_text [$block getCoreArea]]"]
set die [$block getDieArea]
set pins {}
set supplies {}
foreach bterm [$block getBTerms] {
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes "[[$box getTechLayer] getName] [box_text $box]"
    }
  }
  if {[llength $shapes] == 0} {
    puts "FAIL  pins  [$bterm getName] has no shape"
    exit 1
  }
  if {[$bterm getSigType] in {POWER GROUND}} {
    lappend supplies "supply [$bterm getName] [llength $shapes] [join [lsort $shapes] { / }]"
    continue
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set width [expr {[$die xMax] - [$die xMin]}]
  set height [expr {[$die yMax] - [$die yMin]}]
  if {$y == [$die yMin] || [$box yMin] == [$die yMin]} {
    set position $x
  } elseif {[$box xMax] == [$die xMax]} {
    set position [expr {$width + $y}]
  } elseif {[$box yMax] == [$die yMax]} {
    set position [expr {2 * $width + $height - $x}]
  } elseif {[$box xMin] == [$die xMin]} {
    set position [expr {2 * $width + 2 * $height - $y}]
  } else {
    puts "FAIL  pins  [$bterm getName] is not on the die edge"
    exit 1
  }
  lappend pins [list $position "pin [$bterm getName] [$bterm getIoType] [join [lsort $shapes] { / }]"]
}
foreach pin [lsort -integer -index 0 $pins] {
  lappend lines [lindex $pin 1]
}
lappend lines {*}[lsort $supplies]

# A reference is written from a released layout and kept in tests/cases.
if {[info exists ::env(CHECK_WRITE)]} {
  set handle [open $::env(CHECK_WRITE) w]
  puts $handle "# Die, core and pins of $::env(CHECK_SOURCE), written by scripts/check_pins.tcl."
  puts $handle [join $lines \n]
  close $handle
  puts "pins: [llength $pins] pins written to $::env(CHECK_WRITE)"
  exit 0
}

set handle [open $::env(CHECK_REFERENCE)]
set reference {}
foreach line [split [read $handle] \n] {
  if {$line ne "" && ![string match "#*" $line]} {
    lappend reference $line
  }
}
close $handle
if {[llength $reference] < 3} {
  puts "FAIL  pins  $::env(CHECK_REFERENCE) holds no pins"
  exit 1
}

set differences 0
foreach expected $reference found $lines {
  if {$expected ne $found} {
    puts "differs: expected \"$expected\""
    puts "         found    \"$found\""
    incr differences
  }
}
set verdict [expr {$differences == 0 ? "PASS" : "FAIL"}]
puts "$verdict  pins  [llength $pins] signal and [llength $supplies] supply pins against\
  [expr {[llength $reference] - 2}] of the reference, $differences lines differ"
if {$differences > 0} {
  exit 1
}
