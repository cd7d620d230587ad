# ============================================================================
# views.tcl    timing model of one corner, abstract and netlist
# ============================================================================

source flow/config.tcl
source flow/lib/common.tcl
source flow/lib/views.tcl

set view_corner $::env(VIEW_CORNER)
file mkdir $view_dir $view_work_dir

# One corner a session: with several loaded, a fast view takes the slow
# clock-to-output and hides hold misses at the top.
load_view_libraries $view_corner
read_db $build_dir/final.odb
read_spef $build_dir/final.spef

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------

# The functional constraints as handed over, without the port drivers. The
# model would otherwise count the clock port's driver into every arc, and
# the chip drives the ports with its own cells.
set model_sdc $view_work_dir/model_${view_corner}.sdc
set handle [open [view_file sdc func $view_corner]]
set lines [split [read $handle] "\n"]
close $handle
set handle [open $model_sdc w]
foreach line $lines {
  if {![string match set_driving_cell* $line]} {
    puts $handle $line
  }
}
close $handle
read_sdc $model_sdc
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

set lib_file [view_file liberty "" $view_corner]
write_timing_model -library_name ${design_top}_${view_corner} $lib_file

# The model writes the supply pins as signal inputs. They become supply
# pins at the corner's voltage, so that the chip connects them as such.
set handle [open $lib_file]
set text [read $handle]
close $handle
if {![regexp {nom_voltage\s*:\s*([0-9.]+);} $text -> voltage]} {
  error "views: $lib_file has no nominal voltage"
}
set supplies 0
foreach {net type} {VDD primary_power VSS primary_ground} {
  incr supplies [regsub "pin\\(\"$net\"\\) \\{\\s*direction : input;\\s*capacitance : \[0-9.\]+;\\s*\\}" $text \
    "pg_pin(\"$net\") {\n      voltage_name : $net;\n      pg_type : $type;\n    }" text]
}
if {$supplies != 2} {
  error "views: $lib_file has no VDD and VSS pins to turn into supply pins"
}
regsub {(\n\s*nom_voltage\s*:[^\n]*\n)} $text "\\1  voltage_map (VDD, $voltage);\n  voltage_map (VSS, 0.0);\n" text
set handle [open $lib_file w]
puts -nonewline $handle $text
close $handle
puts "views: $lib_file"

# ----------------------------------------------------------------------------
# Abstract and netlist, written once
# ----------------------------------------------------------------------------

if {$view_corner eq $corner} {
  write_abstract_lef -bloat_occupied_layers [view_file lef]
  puts "views: [view_file lef]"

  # Fill and taps carry no logic and have no Liberty, so the netlist leaves
  # them out.
  set physical {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![is_logic_cell $master]} {
      dict set physical [$master getName] 1
    }
  }
  write_verilog -remove_cells [dict keys $physical] [view_file netlist]
  puts "views: [view_file netlist], without [join [lsort [dict keys $physical]] {, }]"
}
