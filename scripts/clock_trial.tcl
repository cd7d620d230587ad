# ============================================================================
# clock_trial.tcl    trial clock tree on a placed design
# ============================================================================

source flow/config.tcl
source flow/lib/report.tcl
source flow/lib/common.tcl

load_libraries
read_db $::env(CHECK_ODB)
load_timing
set_routing_layers -signal $route_min_layer-$route_max_layer -clock $route_clock_min-$route_clock_max
set_dont_use $dont_use_cells

# The trial tree is thrown away after the estimate and is never a stage.
protect_clock_cells 0
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer -sink_clustering_enable
protect_clock_cells
connect_supplies
write_db $::env(CHECK_TRIAL)
