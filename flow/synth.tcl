# ============================================================================
# synth.tcl    Yosys synthesis to ASAP7 cells at the slow corner
# ============================================================================

yosys -import
source flow/config.tcl
source flow/lib/report.tcl

# ----------------------------------------------------------------------------
# Read
# ----------------------------------------------------------------------------
foreach lib [concat $liberty_files $macro_liberty] {
  read_liberty -lib $lib
}

read_slang --top $design_top {*}$rtl_files
hierarchy -check -top $design_top
chformal -remove

# Kit cells written into the RTL (clock multiplexers, clock gates and the
# controllers' asynchronous flops) stay exactly as instantiated.
setattr -set keep 1 t:*_ASAP7_75t_*

# ----------------------------------------------------------------------------
# Generic synthesis
# ----------------------------------------------------------------------------

# Register arrays become flops word by word before the generic passes. As
# memories they would be widened and have their output registers folded in,
# and the flops would no longer carry the names of the RTL.
yosys proc
memory_collect
memory_map

# The RTL copies some registers on purpose to split their fanout, so flops
# are kept from merging until they are mapped.
setattr -set keep 1 t:\$*dff* t:\$*dlatch*

# The kit's adder cells are left out, and carries use a Kogge-Stone prefix
# network instead. State machines keep the coding of the RTL.
set prefix_map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
synth -flatten -top $design_top -nofsm -run :fine
synth -top $design_top -nofsm -run fine: -noabc -extra-map $prefix_map
delete t:\$print

# Flops take the name of the register they hold, so that scan exclusions,
# constraints and equivalence can find them.
splitnets
yosys rename -wire -move-to-cell t:*DFF*
opt -purge

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------

# The clock controllers are left ungated, because their flops are not
# scanned and a gate inside them would add a third cell to their clock path.
# Their enables go back into logic first, since clockgate works on whole
# modules only.
foreach {controller domain} $scan_domains {
  dffunmap -ce-only $design_top/$controller.*
}
clockgate -pos $synth_clock_gate $synth_gate_pins -tie_lo $synth_gate_test \
  -min_net_size $synth_gate_min

# ----------------------------------------------------------------------------
# Mapping
# ----------------------------------------------------------------------------
set dont_use_args {}
foreach cell $synth_dont_use {
  lappend dont_use_args -dont_use $cell
}

dfflibmap -liberty $flop_liberty {*}$dont_use_args
opt
setundef -zero

set constraint_file $build_dir/abc.constr
set handle [open $constraint_file w]
puts $handle "set_driving_cell $synth_abc_driver"
puts $handle "set_load $synth_abc_load"
close $handle

set liberty_args {}
foreach lib $liberty_files {
  lappend liberty_args -liberty $lib
}
abc -D $synth_abc_delay {*}$liberty_args {*}$dont_use_args -constr $constraint_file

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high_cell -locell {*}$tie_low_cell
insbuf -buf {*}$synth_buffer
opt_clean -purge

# ----------------------------------------------------------------------------
# Checks and reports
# ----------------------------------------------------------------------------
tee -o $report_dir/synth_check.txt check -assert -mapped

set macro_args {}
foreach lib $macro_liberty {
  lappend macro_args -liberty $lib
}
tee -q -o $report_dir/synth_stat.txt stat {*}$liberty_args {*}$macro_args

set counts [dict create]
set handle [open $report_dir/synth_stat.txt]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^\s+([0-9]+)\s+\S+\s+([A-Za-z0-9]+_ASAP7_75t_[A-Z]+|fake[a-z0-9_]+)$} $line -> count master]} {
    dict incr counts $master $count
  }
  if {[regexp {Chip area for module .*: ([0-9.]+)} $line -> chip_area]} {
    set total_area $chip_area
  }
}
close $handle

set cells 0
set flops 0
set macros 0
set gates 0
dict for {master count} $counts {
  if {[regexp {^fake} $master]} {
    incr macros $count
    continue
  }
  incr cells $count
  if {[regexp {^DFF} $master]} {
    incr flops $count
  }
  if {[regexp {^ICG} $master]} {
    incr gates $count
  }
}
record_figures synth [list cells $cells flops $flops macros $macros clock_gates $gates \
  area_um2 [format %.1f $total_area] slvt_pct [slvt_percent $counts]]

write_verilog -noattr -noexpr -nohex -nodec $build_dir/synth.v.tmp
file rename -force $build_dir/synth.v.tmp $build_dir/synth.v
