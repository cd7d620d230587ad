# ============================================================================
# finish.tcl    final database, netlist, GDS, reports and picture
# ============================================================================

source flow/config.tcl
source flow/lib/report.tcl
source flow/lib/common.tcl
source flow/lib/timing.tcl

load_corners
read_db $build_dir/eco.odb

# ----------------------------------------------------------------------------
# Database, DEF and netlist
# ----------------------------------------------------------------------------

# Written before extraction, which drops the router's patches
write_stage final
write_def $build_dir/final.def
write_verilog $build_dir/final.v

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

# The layer map of the platform's KLayout technology, whose LEF paths count
# from the DEF's folder. The macros have no layout and stay empty cells.
set gds_dir [file normalize $build_dir/gds]
file mkdir $gds_dir
set handle [open $platform_dir/KLayout/asap7.lyt]
set technology [read $handle]
close $handle
set def_dir [file normalize $build_dir]
set lef_entries ""
foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] {
  set relative [exec realpath --relative-to=$def_dir [file normalize $lef]]
  append lef_entries "<lef-files>$relative</lef-files>"
}
regsub {<lef-files>.*?</lef-files>} $technology $lef_entries technology
set handle [open $gds_dir/asap7.lyt w]
puts -nonewline $handle $technology
close $handle

set cell_gds [lmap vt $vt_flavours {string cat $platform_dir/gds/asap7sc7p5t_28_${vt}_220121a.gds}]
set ::env(GDS_ALLOW_EMPTY) $gds_empty_cells
exec klayout -zz -rd design_name=$design_top -rd in_def=$def_dir/final.def -rd in_files=[join $cell_gds] \
  -rd seal_file= -rd out_file=[file normalize $build_dir/final.gds] -rd tech_file=$gds_dir/asap7.lyt \
  -rd layer_map= -r $::env(FLOW_HOME)/util/def2stream.py > $build_dir/logs/final_gds.log 2>@1
puts "finish: GDS written to $build_dir/final.gds"

# ----------------------------------------------------------------------------
# Parasitics and timing
# ----------------------------------------------------------------------------

# One extraction, read once for each corner, so that fast-corner hold sees
# the same wires as the slow corner's setup.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/final.spef
read_spef -corner slow $build_dir/final.spef
read_spef -corner fast $build_dir/final.spef
set ::clock_tree_built 1
load_timing
set_propagated_clock [all_clocks]

report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded -digits 1 \
  > $report_dir/final_setup_paths.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded -digits 1 \
  > $report_dir/final_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/final_electrical.rpt

# ----------------------------------------------------------------------------
# Power and supply drop
# ----------------------------------------------------------------------------

# The platform gives M8 and M9 no resistance, which stops the drop analysis.
foreach {layer resistance} $final_layer_resistance {
  set_layer_rc -layer $layer -resistance $resistance
}
report_power -corner slow > $report_dir/final_power.rpt
foreach net {VDD VSS} {
  analyze_power_grid -net $net -corner slow -error_file $report_dir/final_ir_$net.rpt \
    -voltage_file $report_dir/final_ir_$net.csv
}

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------
set figures [cell_figures]
dict set figures util_pct [utilization_percent]
foreach {corner clock setup tns hold} [corner_slack] {
  dict set figures wns_ps_${clock}_$corner $setup
  dict set figures tns_ps_${clock}_$corner $tns
  dict set figures hold_ps_${clock}_$corner $hold
}
record_figures final $figures
foreach {key value} $figures {
  puts [format "finish: %-28s %s" $key $value]
}

save_image -resolution 0.1 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  [file normalize $report_dir/final.png]
