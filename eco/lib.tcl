# ============================================================================
# lib.tcl    register list and instance names of the ECO
# ============================================================================

# Register names and kinds (new, changed) from the list of registers.tcl
proc read_registers {file} {
  set registers {}
  set handle [open $file]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^(new|changed)\s+(\S+)$} $line -> kind name]} {
      lappend registers $name $kind
    } elseif {[string trim $line] ne "" && ![string match "#*" $line]} {
      close $handle
      error "unparsed line in $file: $line"
    }
  }
  close $handle
  if {[llength $registers] == 0} {
    error "no registers in $file"
  }
  return $registers
}

# Instance by its name in the RTL. The database keeps the brackets of a
# bus register escaped.
proc find_inst {block name} {
  set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    set inst [$block findInst $name]
  }
  return $inst
}
