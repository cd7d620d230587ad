# ============================================================================
# environment.sdc    port drivers, loads and on-chip variation
# ============================================================================
# Units are ps and fF.

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The macros have a typical view only, which every corner reads. Their
# delays carry twice the cells' margin, and their setup times the same
# margin, since the typical view understates them at the slow corner.
foreach macro {fakeram_256x64 fakeregfile_64x64} {
  set_timing_derate -cell_delay -early 0.90 [get_lib_cells */$macro]
  set_timing_derate -cell_delay -late  1.10 [get_lib_cells */$macro]
  set_timing_derate -cell_check -late  1.10 [get_lib_cells */$macro]
}
