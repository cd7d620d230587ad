# ============================================================================
# pdn.tcl    power grid from the rails to the M9 supply pins
# ============================================================================

source flow/config.tcl
source flow/lib/report.tcl
source flow/lib/common.tcl

load_stage floorplan
connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# M5 crosses the rails and the macros' M4 stripes. Above it the layers
# alternate direction, so that each pair can be joined by vias.
define_pdn_grid -name core -voltage_domains CORE -pins $pdn_pin_layer
add_pdn_stripe -grid core -layer M1 -width $pdn_rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $pdn_rail_width -followpins
foreach {layer width spacing pitch offset} $pdn_straps {
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset \
    -extend_to_core_ring
}

set previous M2
add_pdn_connect -grid core -layers {M1 M2}
foreach {layer width spacing pitch offset} $pdn_straps {
  if {[dict exists $pdn_cut_pitch $previous]} {
    add_pdn_connect -grid core -layers [list $previous $layer] -cut_pitch [dict get $pdn_cut_pitch $previous]
  } else {
    add_pdn_connect -grid core -layers [list $previous $layer]
  }
  set previous $layer
}

# ----------------------------------------------------------------------------
# Macro grid
# ----------------------------------------------------------------------------
set halo [lrepeat 4 $pdn_macro_halo]
define_pdn_grid -name macros -macro -cells $ram_master -halo $halo -voltage_domains CORE
add_pdn_connect -grid macros -layers {M4 M5}

# A register file is only 8.4 um wide, so the core's M5 straps cross it once
# or twice, and its current would run along thin M4 stripes to them. It gets
# M5 straps of its own at a quarter of the core's pitch.
define_pdn_grid -name regfiles -macro -cells $regfile_master -halo $halo -voltage_domains CORE
add_pdn_stripe -grid regfiles -layer M5 {*}$pdn_regfile_straps
add_pdn_connect -grid regfiles -layers {M4 M5}
add_pdn_connect -grid regfiles -layers {M5 M6}

pdngen

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
check_power_grid -net VDD -error_file $report_dir/pdn_VDD.rpt
check_power_grid -net VSS -error_file $report_dir/pdn_VSS.rpt

write_stage pdn
