# ============================================================================
# lib.tcl    register list, names and figures of the ECO stages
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

# Figures of the ECO stages, kept in figures_eco.txt and merged by each
proc eco_figures {} {
  global report_dir
  set figures [dict create]
  if {![file exists $report_dir/figures_eco.txt]} {
    return $figures
  }
  set handle [open $report_dir/figures_eco.txt]
  foreach line [split [string trim [read $handle]] "\n"] {
    if {[regexp {^([^=]+)=(.*)$} $line -> key value]} {
      dict set figures $key $value
    }
  }
  close $handle
  return $figures
}
