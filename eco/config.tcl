# ============================================================================
# config.tcl    settings of a functional ECO on a routed layout
# ============================================================================

source flow/config.tcl

# ----------------------------------------------------------------------------
# Base layout
# ----------------------------------------------------------------------------

# The ECO starts from a signed-off build, ECO_BASE, and writes into its own
# build folder, FLOW_BUILD.
set eco_name          $::env(ECO_NAME)
set eco_base_dir      $::env(ECO_BASE)
set eco_base_netlist  $eco_base_dir/synth.v
set eco_base_odb      $eco_base_dir/final.odb
set eco_base_chains   $eco_base_dir/scan_chains.txt
set eco_base_order    $eco_base_dir/scan_chains_order.txt

# The name prefixes every cell and net that the ECO adds.
if {![regexp {^[A-Za-z][A-Za-z0-9_]*$} $eco_name]} {
  error "ECO name '$eco_name' is not a plain identifier"
}

# ----------------------------------------------------------------------------
# Fan-in cones
# ----------------------------------------------------------------------------

# Kit cells that end a fan-in cone, besides macros and ports
set eco_boundary_cells {^(DFF|SDF|DHL|DLL|ICG)}

# ----------------------------------------------------------------------------
# Dead logic
# ----------------------------------------------------------------------------

# Cells that the sweep never removes, by master
set eco_sweep_keep    {^(DFF|SDF|DHL|DLL|ICG|TAPCELL|FILLER|DECAP)}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Passes that move each new cell to the mean of the cells it connects to
# before legalization
set eco_seed_passes   20

# ----------------------------------------------------------------------------
# This ECO
# ----------------------------------------------------------------------------

# Expected registers, siblings and limits come from the ECO's own folder,
# beside its patches, and each must be set there.
source eco/$eco_name/config.tcl

foreach name {eco_expected_new eco_expected_changed eco_register_spare eco_cell_limit eco_siblings
              eco_displacement_limit} {
  if {![info exists $name]} {
    error "eco/$eco_name/config.tcl does not set $name"
  }
}
if {[llength $eco_expected_new] + [llength $eco_expected_changed] == 0} {
  error "eco/$eco_name/config.tcl expects no new or changed register"
}
if {[llength $eco_siblings] % 2 != 0} {
  error "eco/$eco_name/config.tcl gives eco_siblings as an odd list"
}
foreach register $eco_expected_new {
  if {![dict exists $eco_siblings $register]} {
    error "eco/$eco_name/config.tcl gives the new register $register no sibling"
  }
}
