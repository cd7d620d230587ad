# ============================================================================
# config.tcl    implementation settings by flow stage
# ============================================================================

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

# Source lists come from make, which reads them from design.json.
set design_top        sfrm
set build_dir         $::env(FLOW_BUILD)
set report_dir        $build_dir/reports
set rtl_files         $::env(FLOW_RTL)
set sdc_files         $::env(FLOW_SDC)

# Pinned so that placement repeats exactly from run to run
set thread_count      4

# ----------------------------------------------------------------------------
# Platform
# ----------------------------------------------------------------------------
set platform_dir      $::env(FLOW_HOME)/platforms/asap7
set corner            SS
set site_name         asap7sc7p5t
set row_height        0.270
set site_width        0.054
set manufacturing_grid 0.001

# Vt flavours in order of preference. The first gives the flops, ties, taps
# and repair buffers.
set vt_flavours       {L R SL}
set vt_names          {L LVT R RVT SL SLVT}

set tech_lef          $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs         {}
set liberty_files     {}
foreach vt $vt_flavours {
  set vt_name [dict get $vt_names $vt]
  lappend cell_lefs     $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  lappend liberty_files $platform_dir/lib/NLDM/asap7sc7p5t_AO_${vt_name}_${corner}_nldm_211120.lib.gz
  lappend liberty_files $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_${vt_name}_${corner}_nldm_220122.lib.gz
  lappend liberty_files $platform_dir/lib/NLDM/asap7sc7p5t_OA_${vt_name}_${corner}_nldm_211120.lib.gz
  lappend liberty_files $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt_name}_${corner}_nldm_220123.lib
  lappend liberty_files $platform_dir/lib/NLDM/asap7sc7p5t_SIMPLE_${vt_name}_${corner}_nldm_211120.lib.gz
}
set flop_liberty      $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_LVT_${corner}_nldm_220123.lib

# The macros have a typical view only, which the SDC derates.
set ram_master        fakeram_256x64
set regfile_master    fakeregfile_64x64
set macro_lefs        [list $platform_dir/lef/$ram_master.lef $platform_dir/lef/$regfile_master.lef]
set macro_liberty     [list $platform_dir/lib/NLDM/$ram_master.lib $platform_dir/lib/NLDM/$regfile_master.lib]

set tap_cell          TAPCELL_ASAP7_75t_L
set tie_low_cell      {TIELOx1_ASAP7_75t_L L}
set tie_high_cell     {TIEHIx1_ASAP7_75t_L H}
set rc_script         $platform_dir/setRC.tcl
set track_script      $platform_dir/openRoad/make_tracks.tcl

# DFFHQx4 and DFFLQx4 have no scan twin, so flops must map to the QN types.
set dont_use_cells    {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQx4_ASAP7*}

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# Scan flops, clock gates, latches and asynchronous flops are instantiated
# only on purpose, never inferred.
set synth_dont_use    [concat $dont_use_cells {SDF* ICG* DHL* DLL* DFFASRHQN*}]

# The SE pin is tied low here and taken to scan_en by the scan step.
set synth_clock_gate  ICGx1_ASAP7_75t_SL
set synth_gate_pins   ENA:CLK:GCLK
set synth_gate_test   SE
set synth_gate_min    8

# ABC maps for delay at the clk_core period, in the Liberty unit (ps).
set synth_abc_delay   1000
set synth_abc_driver  BUFx2_ASAP7_75t_L
set synth_abc_load    3.898
set synth_buffer      {BUFx2_ASAP7_75t_L A Y}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
set scan_enable_port  scan_en
set scan_in_port      scan_in
set scan_out_port     scan_out

# Flops left out of the chains, by the last part of their name
set scan_exclude      [list {^occ_} {^sync_stage1(\[|$)}]

# Domain of a flop, by the controller that its clock pin traces back to
set scan_domains      {u_occ_core clk_core u_occ_tx clk_tx u_hclk_mux hclk}

# Chain numbers per domain, in the order of the scan_in bits
set scan_chains       {clk_core {0 1 2 3 4 5} clk_tx {6} hclk {7}}

set scan_flop_map     {
  DFFHQNx1 SDFHx1  DFFHQNx2 SDFHx2  DFFHQNx3 SDFHx3
  DFFLQNx1 SDFLx1  DFFLQNx2 SDFLx2  DFFLQNx3 SDFLx3
}
set scan_band_height  8.0
set scan_parity_file  $build_dir/scan_chains.txt

# Chain order as stitched at placement, and as reordered on the clock tree,
# which the later stages keep
set scan_placed_order_file $build_dir/scan_chains_placed.txt
set scan_order_file   $build_dir/scan_chains_order.txt

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Utilization counts the scan-replaced netlist and the macros.
set fp_utilization    0.53
set fp_aspect_ratio   1.5
set fp_core_margin    2.16

# The block replaces release 1.1 in the chip floorplan, so its core keeps
# the size that 1.1 derived from its area (um). An empty value derives it.
set fp_core_size      {230.742 153.360}

# Macro instances by master and name
set fp_bank_pattern   {^u_framer\.u_fbuf\.g_bank\[([0-9]+)\]\.u_ram\.u_macro$}
set fp_page_pattern   {^u_hopplan\.u_page([01])\.u_macro$}
set fp_fifo_pattern   {^u_cdc_out\.u_fifo_(lo|hi)\.u_macro$}
set fp_banks_per_row  8

# Pin channels and keep-outs
set fp_channel        14.0
set fp_macro_halo     2.0
set fp_channel_density 40
set fp_fifo_gap       0.0
set fp_fifo_east_space 16.2

# M4 track offset and pitch of the platform, for the macro pins
set macro_pin_track   {0.012 0.048}

# Ports by edge. West and east groups stay within the middle band.
set pin_hor_layer     M4
set pin_ver_layer     {M5 M7}
set pin_west          {^(sym_|desc_)|^clk_core$|^rst_core_n$}
set pin_east          {^(tx_)|^hop_strobe$|^clk_tx$|^rst_tx_n$}
set pin_north         {^ahb_|^hclk$}
set pin_south         {^(scan_|test_)}
set pin_east_span     60.0
set pin_south_span    40.0
set pin_centre_south  scan_clk

# The block replaces release 1.1 in the chip floorplan, so every signal pin
# keeps the place that 1.1 gave it. An empty value places them anew.
set pin_positions     constraints/pins_release_1.1.txt

set tap_distance      25
set tap_rule          30.0

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

# Strap sets: layer, width, spacing, pitch, offset (um)
set pdn_rail_width    0.018
set pdn_straps {
  M5 0.120 0.072  5.40  0.300
  M6 0.288 0.096  5.40  0.513
  M7 0.544 0.096 21.60  2.000
  M8 1.600 0.400 10.80  4.000
  M9 1.600 0.400 10.80  4.000
}

# Via pitches that the kit's spacing rules need above M6
set pdn_cut_pitch     {M6 0.078 M8 0.114}
set pdn_pin_layer     M9
set pdn_macro_halo    2.0
set pdn_regfile_straps {-width 0.120 -spacing 0.072 -pitch 1.35 -offset 0.3}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set place_density     0.62
set port_buffer       BUFx2_ASAP7_75t_L
set clock_wire_layer  M5

# Clock multiplexers, gates and inverters keep their instances and sizes.
set clock_cell_pattern {^(u_occ_core|u_occ_tx|u_hclk_mux)\.|\.u_cell$|\.u_inv$}

# Clock-path cells of each controller, held at their anchor during global
# placement: controller A at the core centre, B and the hclk multiplexer
# just inside their clock ports.
set place_anchors     {u_occ_core centre u_occ_tx clk_tx u_hclk_mux hclk}
set place_anchor_inset 6.0
set place_anchor_cells {\.(u_mux|u_cell|u_inv)$}

# Signals stay on M1 to M7, and M8 and M9 carry the supply alone.
set route_min_layer   M2
set route_max_layer   M7
set route_clock_min   M4
set route_clock_max   M7

# ----------------------------------------------------------------------------
# Spares
# ----------------------------------------------------------------------------

# Cluster contents: kind, master and count, at the flop flavour and the
# logic's RVT. The library has no 2:1 multiplexer, so an AO22 stands in,
# with its select through one of the cluster's inverters.
set spare_cells {
  flop  SDFHx1_ASAP7_75t_L   2
  nand  NAND2x1_ASAP7_75t_R  1
  nor   NOR2x1_ASAP7_75t_R   1
  inv   INVx1_ASAP7_75t_R    2
  aoi   AOI22x1_ASAP7_75t_R  1
  oai   OAI22x1_ASAP7_75t_R  1
  mux   AO22x1_ASAP7_75t_R   1
  buf   BUFx2_ASAP7_75t_R    1
}
set spare_tie         TIELOx1_ASAP7_75t_L

# Instances are named PREFIX_cNN_KIND_N, and the tie net PREFIX_cNN_low.
set spare_prefix      spare

# Every logic cell must lie within spare_distance of a cluster centre
# (Euclidean, um). The clusters are planned to spare_planned from the cells,
# macro pins and ports at global placement, which leaves room for
# legalization and the later repairs. Sites lie on a grid of spare_pitch,
# at least spare_clearance outside the macro halos, and the points are
# counted in bins of spare_bin. Each round of the search takes out three
# clusters and covers their points again.
set spare_distance    20.0
set spare_planned     18.5
set spare_pitch       3.0
set spare_bin         2.0
set spare_clearance   1.5
set spare_rounds      1000

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# SLVT buffers, with clock wires estimated on M5. The placement estimate
# builds a trial tree with the same buffers. The builder puts a buffer
# every 80 um and adds no dummy loads, since the leaf balance below evens
# out the leaves. Without -no_insertion_delay it would build the leaf
# buffers a tree of their own, apart from the gates.
set cts_buffers       {BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set cts_root_buffer   BUFx24_ASAP7_75t_SL
set cts_modes         {func constraints/func.sdc shift constraints/shift.sdc capture constraints/capture.sdc}
set cts_arguments     {-no_insertion_delay -dont_use_dummy_load -distance_between_buffers 80}

# A root with branches more than 40 um away on both sides is split in two.
set cts_root_reach    40.0

# Trunks from each clock port to its controller, a buffer every 70 um. The
# scan_clk trunks use a smaller buffer, since all three start on the one
# pin.
set cts_trunks        {clk_core u_occ_core clk_tx u_occ_tx}
set cts_trunk_buffer  BUFx16f_ASAP7_75t_SL
set cts_scan_buffer   BUFx10_ASAP7_75t_SL
set cts_trunk_spacing 70.0
set scan_clock_port   scan_clk
set cts_scan_inset    2.0
set cts_hclk_cell     u_hclk_mux.u_cell

# Macro clock pins, and the buffer that each gets 3 um from its pin
set cts_macro_pins    {clk wclk rclk}
set cts_macro_buffer  BUFx16f_ASAP7_75t_SL
set cts_macro_buffer_gap 3.0

# Macro clock pins run ahead of the registers that launch into them, since
# the macros ask 50 ps of hold and a register's clock-to-output is far
# less. Each macro buffer takes its input the given number of tree levels
# above the level that the builder gave it, and the leaf balance then aims
# it the given offset (ps, slow corner) ahead of the registers' median, no
# earlier than the earliest register leaf.
set cts_macro_levels_up 1
set cts_macro_offset  30.0

# Leaf drivers: every group of at most 20 registers within 25 um gets its
# own gate or buffer, sized by the group's count.
set cts_leaf_group    20
set cts_leaf_diameter 25.0
set cts_gate_sizes    {10 ICGx3_ASAP7_75t_SL 20 ICGx5_ASAP7_75t_SL}
set cts_leaf_buffers  {10 BUFx3_ASAP7_75t_SL 20 BUFx5_ASAP7_75t_SL}

# Sizes that the leaf balance steps through, slowest first. All gates of a
# family load the tree alike (2.2 fF), and the buffers stay within 0.5 to
# 2.3 fF. Each driver steps towards the median arrival of its clock, by at
# most one size a pass, and never below the size that keeps its loads'
# slew under 55 ps.
set cts_gate_family   {ICGx2_ASAP7_75t_SL ICGx3_ASAP7_75t_SL ICGx4_ASAP7_75t_SL ICGx5_ASAP7_75t_SL}
set cts_buffer_family {BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx5_ASAP7_75t_SL BUFx8_ASAP7_75t_SL
                       BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set cts_leaf_passes   6
set cts_leaf_tolerance 5.0
set cts_leaf_slew     55.0

# The copies of a gate share its enable, which repair must then buffer to
# 250 ps at the slow corner, 22% under the Liberty limit of 320 ps.
set cts_slew_margin   22

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Setup at the slow corner and hold at both, margins in ps
set fast_corner       FF
set repair_setup_margin 0
set repair_hold_margin 10
set repair_buffer_percent 60
set repair_max_utilization 75

# Delay cells that only the hold repair may use. They give two to three
# buffers' delay in one cell, so a macro input that the clock offset below
# leaves short of hold takes one cell rather than a chain.
set repair_hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Pinned, so that detailed routing repeats exactly from run to run
set route_threads     8

# Share of each layer's tracks that global routing holds back
set route_adjustments {M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.25 M7 0.25}

# Detailed routing starts only from a global route within these slacks
# (ps), reached in at most three rounds of repair, and stops after 30
# iterations.
set route_setup_limit -20
set route_hold_limit  0
set route_repair_rounds 3
set route_end_iteration 30

# Global-route estimates read long enable nets 25 to 30% faster than the
# extraction (r07: 275 ps against 392 ps at a clock gate's test enable, over
# a 320 ps limit), so repair on the routes keeps slew 40% under the limit.
set route_slew_margin 40
set fill_cells        {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
                       FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# ----------------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------------

# Repair on the extracted routes, which sign-off extracts alike, so the
# margins of the repair above are what sign-off keeps. Hold is repaired a
# further 1 ps, since the new buffers' routes and the rerouted tree roots
# take a few tenths of a ps back from their estimates. A round after the
# first mends what the routing of the one before left under the hold margin.
set eco_hold_guard    1
set eco_buffer_percent 5
set eco_padding       1
set eco_rounds        3

# A round after the first buffers each endpoint under the hold margin at
# its pin, where setup at SS keeps room for the buffer's delay.
set eco_hold_buffer   BUFx2_ASAP7_75t_R
set eco_hold_setup_room 100

# Routing attempts, each with the nets whose pins lacked an access point in
# the one before
set eco_route_attempts 4

# ----------------------------------------------------------------------------
# Finishing
# ----------------------------------------------------------------------------
set rcx_rules         $platform_dir/rcx_patterns.rules

# Neither macro has a layout in the platform.
set gds_empty_cells   {fake.*}

# Unit resistance of M8 and M9 from the extraction rules, which the
# platform's RC script leaves out
set final_layer_resistance {M8 8.4e-3 M9 8.9e-3}

# ----------------------------------------------------------------------------
# Estimate limits
# ----------------------------------------------------------------------------
set limit_insertion_ps 350
set limit_skew_ps      80
set limit_slvt_share   0.28

# Release 1.2 targets, checked on the final layout
set limit_hold_cells   2000
