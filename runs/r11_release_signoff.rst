.. ============================================================================
.. r11_release_signoff.rst    clean run of release 1.0
.. ============================================================================

========================================
Run r11: Clean Run and Sign-off of 1.0
========================================

1 What was run
==============

``make signoff`` in a fresh clone with an empty ``build/``, on commit
c6affb2, "ECO: rounds after the first extract the ECO's result and buffer
each hold endpoint under the margin at its pin". It differs from r09 in the
ECO stage alone (run r10). Every stage ran from synthesis to GDS, the ECO
rounds included, with no restart and no reused stage, then the sign-off
command with ``--record`` and the project's own checks. The stage times are
given below.

=========  ========  ============================================================
Stage      Time      Threads and notes
=========  ========  ============================================================
synth      51 s      one
floorplan  7 s       four
pdn        41 s      four
place      184 s     four
cts        230 s     four
route      2,092 s   eight
eco        3,439 s   eight; round 1 in three routing attempts, round 2, round 3
finish     250 s     four
sign-off   1,450 s   eight jobs
=========  ========  ============================================================

2 Result
========

The sign-off command ended with ``SIGNOFF PASS sfrm: 28 passed; not
applicable: frozen, antenna, rebuilt, levels, faults, record``::

    figures: bench_sym_beats_per_cycle=1 bench_tx_beats_per_cycle=1
    bench_hop_latency_cycles=3 synth_cells=31629 die_area_um2=37065
    core_area_um2=35387 cell_area_um2=6727.9 wire_length_um=4.1073e+05
    power_mw=109.05 period_ns=1 setup_slack_ns=0.015167
    hold_slack_ns=0.010893 timed_endpoints=61538 exceptions=41

The project's own checks passed, and ``make signoff`` ended with exit 0
after 8,351 s. Their results are given below.

=====================  ===================================================================
Check                  Result
=====================  ===================================================================
constraints            8 of 8, 0 unconstrained endpoints, 0 unmatched names
SLVT share             5.0% of 41,629 cells
clock tree             0 domains over 350 ps or 80 ps in func, shift and capture
scan shift             8 chains (6 x 1,426 or 1,427, 564, 92 flops), 0 wrong, 0 unknown bits
reset simulation       16 of 16 checks, no control output unknown after the resets
=====================  ===================================================================

The ECO's first round is r09's: 734 hold buffers, 1,468 nets routed again,
and DRT-1231 on ``entry_end[11][9]/SE`` and ``entry_end[9][0]/D`` in the
first two attempts. Its second round buffered ``g_bank[10]`` ``wd_in[9]``,
``g_bank[1]`` ``landing_q[13]/SI``, ``g_bank[1]`` ``wd_in[27]`` and
``g_bank[4]`` ``addr_in[2]``, all under ``u_framer.u_fbuf``, and routed 14
nets. The third round read 10.9 ps of hold at FF and stopped. The final
figures equal those of trial r10 line for line.

==============================  ==================  ==================  ==================
Figure                          r09                 r11                 Limit
==============================  ==================  ==================  ==================
setup, clk_core, SS             +15.2 ps            +15.2 ps            at least 0
hold, worst, FF                 +6.5 ps             +10.9 ps            at least 0
hold, worst, TT                 +17.7 ps            +17.7 ps            at least 0
clk_core insertion, max         314 ps              314 ps              350 ps
clk_core skew                   73.2 ps             73.2 ps             80 ps
clock-pin slew, TT              44.0 ps             44.0 ps             60 ps
SLVT share                      5.0%                5.0%                28%
static IR drop                  2.20%               2.20%               3%
power, workload                 109.0 mW            109.0 mW            none
cells, final                    41,625              41,629              none
cell area                       6,727.6 um2         6,727.9 um2         none
routing, DRC, LVS               clean               clean               clean
==============================  ==================  ==================  ==================

3 Worst paths
=============

The worst path of each mode, corner and check in sign-off's timing reports
is given below, slack in ps. Units under ``u_framer`` are named without that
prefix.

=======  ======  =====  =====  ==========================================  ==========================================================
Mode     Corner  Check  Slack  Startpoint                                  Endpoint
=======  ======  =====  =====  ==========================================  ==========================================================
func     SS      setup  15.2   ``u_packer.placed_pops_q[2]``               ``u_prefetch.adv_select_q[35]``
func     SS      hold   27.7   ``u_desc_queue.entry_end[22][10]``          ``u_desc_queue.entry_end[44][1]``
func     TT      setup  208.7  ``desc_valid``                              ``u_desc_queue.live_count[5]``
func     TT      hold   17.7   ``u_occ_core.occ_sync_stage1[1]``           ``u_occ_core.occ_sync_stage2[1]``
func     FF      setup  292.5  ``sym_tvalid``                              ``u_ingress.alloc_next_q[9]``
func     FF      hold   10.9   ``u_fbuf.write_line[389]``                  ``u_fbuf.g_bank[8].u_ram.u_macro``
shift    SS      setup  831.0  ``rst_core_n``                              ``u_rst_core_ahb.u_sync.sync_stage1``
shift    SS      hold   22.3   ``scan_in[7]``                              ``u_ahb.settle_count[0]``
shift    TT      setup  876.0  ``rst_core_n``                              ``u_rst_core_ahb.u_sync.sync_stage1``
shift    TT      hold   17.9   ``u_hopplan.page_addr[0][2]``               ``u_codejump.step[13]``
shift    FF      setup  898.2  ``rst_core_n``                              ``u_rst_core_ahb.u_sync.sync_stage1``
shift    FF      hold   10.9   ``u_fbuf.write_line[389]``                  ``u_fbuf.g_bank[8].u_ram.u_macro``
capture  SS      setup  15.2   ``u_packer.placed_pops_q[2]``               ``u_prefetch.adv_select_q[35]``
capture  SS      hold   27.7   ``u_desc_queue.entry_end[22][10]``          ``u_desc_queue.entry_end[44][1]``
capture  TT      setup  208.0  ``desc_valid``                              ``u_desc_queue.live_count[5]``
capture  TT      hold   17.7   ``u_occ_core.occ_sync_stage1[1]``           ``u_occ_core.occ_sync_stage2[1]``
capture  FF      setup  291.7  ``sym_tvalid``                              ``u_ingress.alloc_next_q[9]``
capture  FF      hold   10.9   ``u_fbuf.write_line[389]``                  ``u_fbuf.g_bank[8].u_ram.u_macro``
=======  ======  =====  =====  ==========================================  ==========================================================

The worst hold path at FF ends at a frame buffer macro's data pin, whose
Liberty hold is a typical figure (an estimate).

4 After the run
===============

``make views`` wrote every hand-off view from the final database and read
each back: the LEF in OpenROAD and the GDS in KLayout with the same outline
(235.062 x 157.680 um) and 411 pins as the database, and the Liberty at SS,
TT and FF in OpenSTA (411 ports, 1,182 arcs each). The netlist, timed with
its SPEF and the standalone SDC in a fresh OpenSTA session for each mode and
corner, gave the same worst setup and hold slack as sign-off in all 18 pairs
(0.00 ps apart, limit 2% of the period). ``make views-tables VIEW_RUN=r11``
printed the tables of the integration notes.

``signoff run signoff/sfrm.toml --release`` on the same build, with its own
output folder, then passed with ``SIGNOFF PASS sfrm: 29 passed; not
applicable: frozen, antenna, rebuilt, levels, faults``. Its record check
compared the figures that this run's ``--record`` had written (18 of 18).
``.ci/run`` passed on a fresh clone of the commit with an empty ``HOME`` in
1,168 s. The commit is release 1.0.

5 What failed or went unchecked
===============================

Nothing failed. clk_core skew is 73.2 ps of the 80 ps limit. DRT-1231 stopped
the first ECO round twice on pins of nets that the repair did not touch, and
its trigger is not known. The timing through the macros, the IR drop and
the power rest on the macros' typical-only views and are estimates.
