# ============================================================================
# views.tcl    hand-off views of the block for one corner
# ============================================================================

source flow/config.tcl
source flow/lib/report.tcl
source flow/lib/common.tcl

set view_corner $::env(VIEW_CORNER)
set view_dir    $build_dir/views
file mkdir $view_dir

# ----------------------------------------------------------------------------
# Libraries of this corner alone
# ----------------------------------------------------------------------------

# One corner a session: with several loaded, a fast view takes the slow
# clock-to-output and hides hold misses at the top.
set liberty_files [lmap lib $liberty_files {string map [list _${corner}_ _${view_corner}_] $lib}]
foreach lib $liberty_files {
  if {![file exists $lib]} {
    error "views: no $view_corner view $lib"
  }
}
load_libraries
read_db $build_dir/final.odb

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------

# The chip drives the ports with its own cells, so the block's model leaves
# the port drivers out (an ideal drive in place of the SDC's BUFx4).
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_drive 0 [all_inputs]
set_propagated_clock [all_clocks]
read_spef $build_dir/final.spef
write_timing_model -library_name sfrm_${view_corner} $view_dir/sfrm_${view_corner}.lib
puts "views: $view_dir/sfrm_${view_corner}.lib"

# ----------------------------------------------------------------------------
# Abstract, written once
# ----------------------------------------------------------------------------

if {$view_corner eq $corner} {
  write_abstract_lef -bloat_occupied_layers $view_dir/sfrm.lef
  puts "views: $view_dir/sfrm.lef"
}
