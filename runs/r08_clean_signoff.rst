.. ============================================================================
.. r08_clean_signoff.rst    clean five-lane rebuild and whole sign-off
.. ============================================================================

==================================================
Run r08: Clean Five-Lane Rebuild and Whole Sign-off
==================================================

1 What was run
==============

``make signoff`` in a fresh clone with an empty ``build/``, on commit "ECO:
route the repair under the tree's rule, in a session per attempt; hold
repaired to the flow's margin". It ran every stage from synthesis to GDS, the
ECO stage included, with no restart and no reused stage, then
``signoff run signoff/sfrm.toml -j 8 --record`` and the project's own checks
on the final database. The stage times are below.

=========  ========  =========================================
Stage      Time      Threads
=========  ========  =========================================
synth      52 s      one
floorplan  8 s       four
pdn        41 s      four
place      189 s     four
cts        233 s     four
route      2,282 s   eight
eco        2,319 s   eight, three routing attempts
finish     212 s     four
sign-off   1,366 s   eight jobs
=========  ========  =========================================

2 Result
========

The sign-off command ended with ``SIGNOFF FAIL sfrm (not signed off): 27
passed; failed: gatesim``. Every layout, timing and function check passed,
and the gate simulation failed one run on both netlists::

    fail final/test=swap,seed=4: fails from seed1, seed2, seed3, ones:
    ERROR swap: swap: shadow entries written against the fetch: shadow
    entry 100 high word 0xdc512d8b, expected 0x00000000

The plan sweep of that run wrote shadow entries 100 to 149 a byte or a half
at a time and compared the bytes it never wrote with zero. The RTL's macro
model starts at zero, the gate simulation starts the macros at random, and
the interface document (section 5) gives plan contents as undefined after
power-up, so the check was wrong and the design right. The sweep now writes
those entries whole before it starts, and the check is unchanged (commit
"Bench: the plan sweep writes its shadow entries whole before writing them in
part"). Section 6 gives the gate simulation of the corrected bench on this
run's netlists. A clean run of that commit was not made, so the block is not
signed off by an uninterrupted clean run.

The figures of the run are given below, with r06 (four lanes) beside them.

==============================  ======================  ======================  ==================
Figure                          r06, four lanes         r08, five lanes         Limit
==============================  ======================  ======================  ==================
setup, clk_core, SS             +23.0 ps                +15.2 ps                at least 0
hold, worst, FF                 +5.3 ps (shift)         +6.5 ps (every mode)    at least 0
hold, worst, TT                 +12.2 ps                +17.7 ps                at least 0
clk_core insertion, max         296 ps                  314 ps                  350 ps
clk_core skew                   53.6 ps                 73.2 ps                 80 ps
clk_tx insertion, shift         259 ps                  258 ps                  350 ps
hclk insertion, shift           219 ps                  270 ps                  350 ps
clock-pin slew, TT              42.8 ps                 44.0 ps                 60 ps
SLVT share                      5.3%                    5.0%                    28%
static IR drop                  1.68%                   2.20%                   3%
power, workload                 106.9 mW                109.0 mW                none
cells, final                    30,944                  41,625                  none
cell area                       4,967 um2               6,728 um2               none
utilization, final              56.0%                   56.5%                   none
core                            221.62 x 146.88 um      230.74 x 153.36 um      1.5:1
routing, DRC, LVS               clean                   clean                   clean
coverage, lines and branches    97.6%, 96.3%            97.7%, 96.8%            90%
mutants, all and control        30 of 30, 17 of 20      30 of 30, 18 of 20      26 of 30, 14 of 20
==============================  ======================  ======================  ==================

The cell counts of each stage are 31,629 after synthesis, 32,293 after
placement, 39,766 after the tree and hold repair, 40,891 after routing and
41,625 after the ECO stage. The project's own checks passed: constraints 8
of 8, SLVT share, insertion and skew in every mode (0 domains over), the
scan shift and the four-state reset simulation (section 5).

3 ECO stage
===========

The repair changed 734 cells, mostly hold buffers to the flow's 10 ps margin
plus the 1 ps guard, and the stage routed 1,470 nets again, the six root nets
under the tree's rule among them. The first attempt stopped with DRT-1231
on ``u_framer.u_desc_queue.entry_end[11][9]/SE``, the second on
``entry_end[9][0]/D``. Each time that pin's net lost its wires and a new
session routed again. The third attempt ended with 0 markers. Before the
repair the extracted hold at FF was -4.1 ps. After it the final database
keeps +6.5 ps, 3.5 ps under the flow's margin. The repair's session timed the
routed nets before they were routed again, and the root nets' new routes
were not timed until extraction of the final database, which is the likely
cause. It was not confirmed. Run r10 later found the cause: the repair times
the nets that it changes on their global routes, which read more load than
the extraction.

4 Worst paths
=============

The worst path of each mode, corner and check in sign-off's timing reports
of r08 is given below, slack in ps.

=======  ======  =====  =====  ==========================================  ==========================================================
Mode     Corner  Check  Slack  Startpoint                                  Endpoint
=======  ======  =====  =====  ==========================================  ==========================================================
func     SS      setup  15.2   ``u_packer.placed_pops_q[2]``               ``u_prefetch.adv_select_q[35]``
func     SS      hold   27.7   ``u_desc_queue.entry_end[22][10]``          ``u_desc_queue.entry_end[44][1]``
func     TT      setup  209.1  ``desc_valid``                              ``u_desc_queue.live_count[5]``
func     TT      hold   17.7   ``u_occ_core.occ_sync_stage1[1]``           ``u_occ_core.occ_sync_stage2[1]``
func     FF      setup  292.5  ``sym_tvalid``                              ``u_ingress.alloc_next_q[9]``
func     FF      hold   6.5    ``u_fbuf.write_line[75]``                   ``u_fbuf.g_bank[1].u_ram.u_macro``
shift    SS      setup  831.0  ``rst_core_n``                              ``u_rst_core_ahb.u_sync.sync_stage1``
shift    SS      hold   22.5   ``scan_in[7]``                              ``u_ahb.settle_count[0]``
shift    TT      setup  876.0  ``rst_core_n``                              ``u_rst_core_ahb.u_sync.sync_stage1``
shift    TT      hold   17.9   ``u_hopplan.page_addr[0][2]``               ``u_codejump.step[13]``
shift    FF      setup  898.2  ``rst_core_n``                              ``u_rst_core_ahb.u_sync.sync_stage1``
shift    FF      hold   6.5    ``u_fbuf.write_line[75]``                   ``u_fbuf.g_bank[1].u_ram.u_macro``
capture  SS      setup  15.2   ``u_packer.placed_pops_q[2]``               ``u_prefetch.adv_select_q[35]``
capture  SS      hold   27.7   ``u_desc_queue.entry_end[22][10]``          ``u_desc_queue.entry_end[44][1]``
capture  TT      setup  208.3  ``desc_valid``                              ``u_desc_queue.live_count[5]``
capture  TT      hold   17.7   ``u_occ_core.occ_sync_stage1[1]``           ``u_occ_core.occ_sync_stage2[1]``
capture  FF      setup  291.7  ``sym_tvalid``                              ``u_ingress.alloc_next_q[9]``
capture  FF      hold   6.5    ``u_fbuf.write_line[75]``                   ``u_fbuf.g_bank[1].u_ram.u_macro``
=======  ======  =====  =====  ==========================================  ==========================================================

Units under ``u_framer`` are named without that prefix. The worst setup path
runs from the packer's placed pop count into the prefetch's advanced row
select, one stage ahead of the windows of finding L3. The worst hold path at
FF ends at a frame buffer macro's data pin, whose Liberty hold is a typical
figure (an estimate).

5 Own checks
============

The results of the project's final checks are given below.

=====================  ===================================================================
Check                  Result
=====================  ===================================================================
constraints            8 of 8, 0 unconstrained endpoints, 0 unmatched names
SLVT share             5.0% of 41,625 cells
clock tree             0 domains over 350 ps or 80 ps in func, shift and capture
scan shift             8 chains (6 x 1,426 or 1,427, 564, 92 flops), 0 wrong, 0 unknown bits
reset simulation       16 checks, no control output unknown after the resets
=====================  ===================================================================

6 After the run
===============

The clone was then brought to commit "Bench: the plan sweep writes its shadow
entries whole before writing them in part", which changes the testbench
alone, and two runs were made on r08's build without rebuilding it.

``signoff run signoff/sfrm.toml --only lock,design,bench,gatesim`` passed:
bench 18 of 18 and gatesim 24 of 24 (every bench run on the synthesized and
the final netlist), in 999 s. This is not a clean run of that commit.

``make views`` wrote every hand-off view from the final database and read
each back: the LEF in OpenROAD and the GDS in KLayout with the same outline
(235.062 x 157.680 um) and 411 pins as the database, and the Liberty at SS,
TT and FF in OpenSTA (411 ports, 1,182 arcs each). The netlist, timed with its
SPEF and the standalone SDC in a fresh OpenSTA session for each mode and
corner, gave the same worst setup and hold slack as sign-off in all 18 pairs
(0.00 ps apart, limit 2% of the period).

7 What failed or went unchecked
===============================

The gate simulation failed in the clean run, for the testbench fault above,
and no clean run of the corrected commit was made. Hold keeps 6.5 ps at FF,
under the flow's 10 ps margin. clk_core skew is 73.2 ps of the 80 ps limit.
DRT-1231 still stops the ECO's detailed routing on pins of nets that the
repair did not touch, and its trigger is not known; the stage needed three of
its four attempts. The timing figures through the macros, the IR drop and
the power rest on the macros' typical-only views and are estimates.
