# ============================================================================
# registers.tcl    registers whose next state the ECO changes
# ============================================================================

yosys -import
source eco/config.tcl

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

# Logic cells come in with their Liberty functions, flops and macros as
# boxes. A clock gate is modelled as the gate it is, so that a register's
# clock pin carries its enable into the comparison.
foreach lib $liberty_files {
  if {[string match *_SEQ_* $lib]} {
    read_liberty -lib $lib
  } else {
    read_liberty -ignore_miss_func $lib
  }
}
foreach lib $macro_liberty {
  read_liberty -lib $lib
}

set model_file $build_dir/eco_gate_models.v
set handle [open $model_file w]
puts $handle "// Clock gate models for the register comparison, written by eco/registers.tcl"
foreach size {1 2 3 4 5} {
  puts $handle "module ICGx${size}_ASAP7_75t_SL (input CLK, input ENA, input SE, output GCLK);"
  puts $handle "  assign GCLK = CLK & (ENA | SE);"
  puts $handle "endmodule"
}
close $handle
read_verilog -overwrite $model_file

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

# Every flop, latch and macro becomes ports named after its instance and
# pin, so that each register's next state and clock is an output and each
# register's state an input. Only these keep their names.
read_verilog $eco_base_netlist
yosys rename $design_top gold
read_verilog $build_dir/synth.v
yosys rename $design_top gate

foreach module {gold gate} {
  expose -evert $module/t:DFF* $module/t:DHL* $module/t:DLL* $module/t:fake*
}
flatten gold gate
yosys rename -hide gold/w:* gold/x:* %d
yosys rename -hide gate/w:* gate/x:* %d
opt_clean -purge gold gate

# Port names of one direction
proc port_names {module direction} {
  global build_dir
  set file $build_dir/eco_ports.txt
  tee -q -o $file select -list $module/$direction:*
  set handle [open $file]
  set names {}
  foreach line [split [read $handle] "\n"] {
    if {[regexp "^$module/(.+)$" [string trim $line] -> name]} {
      lappend names $name
    }
  }
  close $handle
  file delete $file
  return $names
}

# Registers present in one netlist only. The comparison needs the same
# inputs on both sides, so a new register's state is added to the base
# netlist as an input that drives nothing, and its own pins leave the
# comparison.
set gold_inputs  [port_names gold i]
set gate_inputs  [port_names gate i]
set gold_outputs [port_names gold o]
set gate_outputs [port_names gate o]
if {[llength $gold_outputs] == 0 || [llength $gate_outputs] == 0} {
  error "no register or macro pins were exposed"
}
set new_pins {}
set removed_pins {}
foreach name $gate_inputs {
  if {$name ni $gold_inputs} {
    add -input $name 1 gold
    lappend new_pins $name
  }
}
foreach name $gate_outputs {
  if {$name ni $gold_outputs} {
    delete -port gate/w:$name
    lappend new_pins $name
  }
}
foreach name [concat $gold_inputs $gold_outputs] {
  if {$name ni $gate_inputs && $name ni $gate_outputs} {
    lappend removed_pins $name
  }
}

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

# Both sides share their inputs, so each output is a combinational proof.
equiv_make gold gate equiv
equiv_struct equiv
equiv_simple equiv
set status_file $build_dir/reports/eco_equivalence.txt
tee -q -o $status_file equiv_status equiv

set handle [open $status_file]
set status [read $handle]
close $handle
if {![regexp {Found ([0-9]+) \$equiv cells} $status -> compared] || $compared == 0} {
  error "the equivalence compared nothing"
}
set differing {}
foreach {match name} [regexp -all -inline -line {Unproven \$equiv \S+ \\?(\S+)_gold } $status] {
  lappend differing $name
}

# ----------------------------------------------------------------------------
# Changed registers
# ----------------------------------------------------------------------------

# A register counts as changed when its next state differs. Any other
# difference (clock, macro input, output port, a lost register) is beyond
# what the ECO can carry, and stops it.
set new {}
set changed {}
set other {}
foreach pin $new_pins {
  if {[regexp {^(.+)\.(D|QN|CLK)$} $pin -> register]} {
    if {$register ni $new} {
      lappend new $register
    }
  } else {
    lappend other "new pin $pin"
  }
}
foreach pin $differing {
  if {[regexp {^(.+)\.D$} $pin -> register]} {
    lappend changed $register
  } else {
    lappend other "differs $pin"
  }
}
foreach pin $removed_pins {
  lappend other "removed $pin"
}
set new [lsort $new]
set changed [lsort $changed]

set register_file $build_dir/eco_registers.txt
set handle [open $register_file.tmp w]
puts $handle "# Registers of the ECO, written by eco/registers.tcl, $compared outputs compared"
foreach register $new {
  puts $handle "new     $register"
}
foreach register $changed {
  puts $handle "changed $register"
}
close $handle

puts "registers: $compared outputs compared, [llength $new] new, [llength $changed] changed"
foreach register [concat $new $changed] {
  puts "registers:   $register"
}

set problems $other
foreach register $eco_expected_new {
  if {$register ni $new} {
    lappend problems "expected new register $register not found"
  }
}
foreach register $eco_expected_changed {
  if {$register ni $changed} {
    lappend problems "expected changed register $register not found"
  }
}
set expected [expr {[llength $eco_expected_new] + [llength $eco_expected_changed]}]
set found [expr {[llength $new] + [llength $changed]}]
if {$found > $expected + $eco_register_spare} {
  lappend problems "$found registers found, at most [expr {$expected + $eco_register_spare}] expected"
}
if {[llength $problems] > 0} {
  foreach problem $problems {
    puts "registers: ERROR $problem"
  }
  error "the changed registers are far from the expected set"
}
file rename -force $register_file.tmp $register_file
