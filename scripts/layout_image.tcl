# ============================================================================
# layout_image.tcl    picture of a layout without its supply nets
# ============================================================================

source flow/config.tcl
source flow/lib/report.tcl
source flow/lib/common.tcl

load_libraries
read_db $::env(CHECK_ODB)
set size [expr {[info exists ::env(CHECK_WIDTH)] ? [list -width $::env(CHECK_WIDTH)] : [list -resolution 0.1]}]
save_image {*}$size -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  [file normalize $::env(CHECK_IMAGE)]
