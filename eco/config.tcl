# ============================================================================
# config.tcl    settings of the functional ECO on the 1.0 layout
# ============================================================================

source flow/config.tcl

# ----------------------------------------------------------------------------
# Base layout
# ----------------------------------------------------------------------------

# The ECO starts from the signed-off build of release 1.0 and writes into
# its own build folder, FLOW_BUILD.
set eco_name          eco11
set eco_base_dir      $::env(ECO_BASE)
set eco_base_netlist  $eco_base_dir/synth.v
set eco_base_odb      $eco_base_dir/final.odb
set eco_base_chains   $eco_base_dir/scan_chains.txt
set eco_base_order    $eco_base_dir/scan_chains_order.txt

# ----------------------------------------------------------------------------
# Changed registers
# ----------------------------------------------------------------------------

# The equivalence must find these registers new or changed, and at most
# eco_register_spare more, before the layout is touched.
set eco_expected_new     {u_regs.irq_status[5] u_regs.irq_enable[5]}
set eco_expected_changed {u_regs.irq_pending u_regs.host_rdata[5]}
set eco_register_spare   4

# Fan-in cells carried over, at most
set eco_cell_limit       80

# Kit cells that end a fan-in cone, besides macros and ports
set eco_boundary_cells   {^(DFF|SDF|DHL|DLL|ICG)}

# Each new register takes clock, scan enable and its chain place from the
# register of the same field one bit below.
set eco_siblings {
  u_regs.irq_status[5] u_regs.irq_status[4]
  u_regs.irq_enable[5] u_regs.irq_enable[4]
}

# ----------------------------------------------------------------------------
# Dead logic
# ----------------------------------------------------------------------------

# Cells that the sweep never removes, by master
set eco_sweep_keep       {^(DFF|SDF|DHL|DLL|ICG|TAPCELL|FILLER|DECAP)}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Passes that move each new cell to the mean of the cells it connects to
# before legalization
set eco_seed_passes      20

# A new cell further than this from its seed after legalization (um) stops
# the stage.
set eco_displacement_limit 10.0
