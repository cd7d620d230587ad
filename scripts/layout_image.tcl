# ============================================================================
# layout_image.tcl    picture of a layout without its supply nets
# ============================================================================

source flow/config.tcl
source flow/lib/report.tcl
source flow/lib/common.tcl

load_libraries
read_db $::env(CHECK_ODB)
save_image -resolution 0.1 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  [file normalize $::env(CHECK_IMAGE)]
