# ============================================================================
# extract.tcl    parasitics of the routed database for the ECO
# ============================================================================

source flow/config.tcl
source flow/lib/common.tcl

set stage route
if {[info exists ::env(FLOW_EXTRACT_STAGE)]} {
  set stage $::env(FLOW_EXTRACT_STAGE)
}
load_stage $stage
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/$stage.spef
