.. ============================================================================
.. r13_release11_signoff.rst    clean run of releases 1.0 and 1.1
.. ============================================================================

==============================================
Run r13: Clean Run and Sign-off of 1.0 and 1.1
==============================================

1 What was run
==============

``make signoff`` in a fresh clone with an empty ``build/``, on commit
bec195c, "ECO 1.1 stage on the routed 1.0 database". It rebuilt 1.0 from
synthesis to GDS under the current locked limits and signed it off with
``--record``, ran the project's own checks on it, then applied the 1.1 ECO
to 1.0's final database, signed off the ECO's configuration with
``--record`` and ran the own checks on the ECO's layout. Nothing was
restarted or reused. ``signoff run signoff/sfrm-eco11.toml --release`` then
ran on that build. The stage times are given below.

=========================  ========  ==========================================================
Stage                      Time      Threads and notes
=========================  ========  ==========================================================
synth                      60 s      one
floorplan                  9 s       four
pdn                        58 s      four
place                      193 s     four
cts                        240 s     four
route                      2,211 s   eight
eco                        3,712 s   eight; three rounds, the first in three routing attempts
finish                     270 s     four
sign-off of 1.0            1,770 s   eight jobs
own checks of 1.0          712 s     one
ECO 1.1, all steps         1,474 s   synth 48, registers 91, import 11, place 14, route 867 (eight
                                     threads), finish 260, timing 173 s
sign-off of 1.1            1,676 s   eight jobs
own checks of 1.1          651 s     one
release sign-off of 1.1    1,659 s   eight jobs
=========================  ========  ==========================================================

2 Release 1.0
=============

The sign-off of ``signoff/sfrm.toml``, under the current locked limits with
the outline goal and the five-lane size ceiling, ended with ``SIGNOFF PASS
sfrm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults,
record``::

    PASS  goals        4 of 4 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    figures: bench_sym_beats_per_cycle=1 bench_tx_beats_per_cycle=1
    bench_hop_latency_cycles=3 synth_cells=31629 die_area_um2=37065
    core_area_um2=35387 cell_area_um2=6727.9 wire_length_um=4.1073e+05
    power_mw=109.05 period_ns=1 setup_slack_ns=0.015167
    hold_slack_ns=0.010893 timed_endpoints=61538 exceptions=41

Every one of the 114 figures of the report equals r11's except the RTL
simulation time, so the rebuilt layout is r11's. The timing ECO took three
routing attempts in its first round, after DRT-1231 on
``entry_end[11][9]/SE`` and ``entry_end[9][0]/D`` as in r11, buffered four
pins in its second round and found the hold margin met in its third. The
project's own checks on 1.0 passed, as given below.

=====================  ===================================================================
Check                  Result
=====================  ===================================================================
constraints            8 of 8, 0 unconstrained endpoints, 0 unmatched names
SLVT share             5.0% of 41,629 cells
clock tree             0 domains over 350 ps or 80 ps in func, shift and capture
scan shift             8 chains (1,426 or 1,427 flops in six, 564, 92), 0 wrong, 0 unknown bits
reset simulation       16 of 16 checks in each of four orders, no control output unknown
=====================  ===================================================================

3 Release 1.1
=============

The ECO stage ran on the final database just built, in the steps and with
the counts of trial r12: the same four registers found changed, 46 cells
added, 8 removed, 99 nets with changed pins, 105 nets routed in detail with
0 violations and no DRT-1231, and a final DEF equal to r12's byte for byte.
The sign-off of ``signoff/sfrm-eco11.toml`` ended with ``SIGNOFF PASS
sfrm-eco11: 29 passed; not applicable: antenna, rebuilt, levels, faults,
record``::

    PASS  frozen       7 of 7 items passed, 181 s
            note: placement: frozen.except allows 8 changes
            note: clock_tree: frozen.except allows 2 changes
    PASS  gatesim      24 of 24 items passed, 1674 s
    PASS  goals        11 of 11 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    figures: ... synth_cells=31637 die_area_um2=37065 cell_area_um2=6731.6
    wire_length_um=4.1122e+05 power_mw=109.05 setup_slack_ns=0.015168
    hold_slack_ns=0.010893 timed_endpoints=61550

The frozen table's figures and the ECO's goals are given below.

==========================  ========  ===========
Figure                      r13       Goal
==========================  ========  ===========
cells_added                 46        at most 50
cells_removed               8         at most 10
cells_resized               0         0
cells_moved                 0         0
nets_rerouted               122       at most 130
hold_slack_ns               0.0109    at least 0.010
clock_latency_ns            0.2477    at most 0.350
placed_cells                41,667    none
==========================  ========  ===========

Ports, pins, pin order, outline, placement and the clock tree are those of
1.0 but for the ten names of the frozen table's except list. The
project's own checks on the ECO's layout passed, as given below, and every
figure of the sign-off report equals r12's except the RTL simulation time.

=====================  ===================================================================
Check                  Result
=====================  ===================================================================
constraints            8 of 8, 0 unconstrained endpoints, 0 unmatched names
SLVT share             5.1% of 41,667 cells
clock tree             0 domains over 350 ps or 80 ps; clk_core 313.7 ps and 73.1 ps
scan shift             8 chains, chain 5 of 1,429 flops (inverting), 0 wrong, 0 unknown bits
reset simulation       16 of 16 checks in each of four orders on the patched RTL
=====================  ===================================================================

``make signoff`` ended with exit 0 after 12,832 s. The release run of the
ECO's configuration on the same build then passed in 1,659 s, comparing
its figures with those that the run had just recorded::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS sfrm-eco11: 30 passed; not applicable: antenna, rebuilt, levels, faults

4 Worst paths of 1.1
====================

The worst path of each mode, corner and check of 1.1, from the sign-off
run, is given below in ps. Each equals r11's.

=======  ======  =====  ======  ==========================================================================
Mode     Corner  Check  Slack   Path
=======  ======  =====  ======  ==========================================================================
func     SS      setup  +15.2   ``u_packer.placed_pops_q[2]`` to ``u_prefetch.adv_select_q[35]/D``
func     SS      hold   +27.7   ``u_desc_queue.entry_end[22][10]`` to ``entry_end[44][1]/SI``
func     TT      setup  +208.7  ``desc_valid`` to ``u_desc_queue.live_count[5]/D``
func     TT      hold   +17.7   ``u_occ_core.occ_sync_stage1[1]`` to ``occ_sync_stage2[1]/D``
func     FF      setup  +292.7  ``sym_tvalid`` to ``u_ingress.alloc_next_q[9]/D``
func     FF      hold   +10.9   ``u_fbuf.write_line[389]`` to ``g_bank[8]`` macro ``wd_in[5]``
shift    SS      setup  +830.8  ``rst_core_n`` to ``u_rst_core_ahb.u_sync.sync_stage1/D``
shift    SS      hold   +22.3   ``scan_in[7]`` to ``u_ahb.settle_count[0]/SI``
shift    TT      setup  +875.8  ``rst_core_n`` to ``u_rst_core_ahb.u_sync.sync_stage1/D``
shift    TT      hold   +17.9   ``u_hopplan.page_addr[0][2]`` to ``u_codejump.step[13]/SI``
shift    FF      setup  +898.1  ``rst_core_n`` to ``u_rst_core_ahb.u_sync.sync_stage1/D``
shift    FF      hold   +10.9   ``u_fbuf.write_line[389]`` to ``g_bank[8]`` macro ``wd_in[5]``
capture  SS      setup  +15.2   ``u_packer.placed_pops_q[2]`` to ``u_prefetch.adv_select_q[35]/D``
capture  SS      hold   +27.7   ``u_desc_queue.entry_end[22][10]`` to ``entry_end[44][1]/SI``
capture  TT      setup  +208.0  ``desc_valid`` to ``u_desc_queue.live_count[5]/D``
capture  TT      hold   +17.7   ``u_occ_core.occ_sync_stage1[1]`` to ``occ_sync_stage2[1]/D``
capture  FF      setup  +291.9  ``sym_tvalid`` to ``u_ingress.alloc_next_q[9]/D``
capture  FF      hold   +10.9   ``u_fbuf.write_line[389]`` to ``g_bank[8]`` macro ``wd_in[5]``
=======  ======  =====  ======  ==========================================================================


5 Not checked
=============

The release run read the same build after ``make signoff``. Both layouts
are those of r11 and r12 to the figure, so what went unchecked in them
stands: the macros have no layout, so DRC and LVS take them as their LEF
pins; LVS traced metal and vias to the cells' pins without extracting
devices, since the kit has no LVS deck; timing, IR drop and power through
the macros rest on their typical-only views and are estimates; and the
Liberty views' clock-tree arcs were last compared with the register
arrivals at four lanes. The hand-off views of 1.1 were written from this
build's ECO database by ``make views`` of a later commit, outside the run,
with their output kept apart from the build, and read back. Their
standalone SDC timing equals the sign-off's in all 18 mode, corner and
check pairs (0.00 ps apart). The
two control mutants of the verification summary, section 4, survive in 1.1
as in 1.0.

6 Picture
=========

The 46 cells that the ECO added are highlighted below (``make
eco11-image``), with wires hidden, in the north-east of the middle band
beside the core registers.

.. image:: ../doc/images/eco11_cells.png
