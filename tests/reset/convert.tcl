# ============================================================================
# convert.tcl    RTL elaborated to plain Verilog for Icarus
# ============================================================================

# Icarus cannot read every construct of the RTL (a variable index into a
# multi-dimensional packed array), so the RTL goes through the flow's own
# front end first.

yosys -import
source flow/config.tcl

foreach lib [concat $liberty_files $macro_liberty] {
  read_liberty -lib $lib
}
read_slang --top $design_top {*}$rtl_files
hierarchy -check -top $design_top
chformal -remove

# Every if, case and memory of the RTL becomes a multiplexer, so an unknown
# select gives an unknown result where the source would have taken the else
# branch. The macro models keep their own if statements.
yosys proc
memory
pmuxtree
opt_clean

write_verilog -noattr $::env(RESET_VERILOG)
