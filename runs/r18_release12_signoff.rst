.. ============================================================================
.. r18_release12_signoff.rst    clean sign-off run of 1.2 with the scan port reference
.. ============================================================================

===============================================================
Run r18: Clean Sign-off Run of Release 1.2, Scan Port Reference
===============================================================

1 Cause
=======

Run r17 signed off with hold in shift mode at FF of +7.6 ps at the first
register of chain 2 (``scan_in[2]`` to ``u_framer.u_ingress.beat_data[103]/SI``),
while the ECO's last round read every hold slack at the fast corner at
11.0 ps or more. The path was timed again on r17's final database in
OpenROAD, in the flow's session order and in sign-off's, and the delays of
both the data and the capture clock agreed with sign-off's to 0.1 ps. Only
the launch reference differed:

==============================================  ======================================  ========  ========
Session on r17's final database                 Reference register of ``scan_in``       At FF     Slack
==============================================  ======================================  ========  ========
flow, SDC before SPEF, slow and fast loaded     ``u_hopplan.page_data[0][10]``          160.5 ps  15.0 ps
flow, SPEF before SDC, slow and fast loaded     ``u_fbuf.write_line[586]``              152.9 ps  7.4 ps
flow, SPEF before SDC, reference at FF alone    ``u_desc_queue.entry_desc[45][16]``     153.1 ps  7.4 ps
sign-off, FF alone, ``shift.sdc``               ``u_desc_queue.entry_desc[45][16]``     153.1 ps  7.6 ps
==============================================  ======================================  ========  ========

The port delays count from the register nearest the mean clock arrival,
which the constraints pick from the arrivals that the timer has when they
are read. The ECO and finishing stages read them right after the routed
database and before the SPEF, so the reference was picked on clock
arrivals without wire delay, and came out 7.6 ps later at FF than the
register that sign-off picks on the extracted wires. Picked after the SPEF,
the reference of both corners was within 0.2 ps of sign-off's at FF here,
but it is the register nearest both corners' means at once, while sign-off
times each corner alone.

2 Fix and trial
===============

Commit 4bc4085 reads the constraints after the SPEF in the ECO and
finishing stages, and takes scan_clk's reference at the fast corner alone
in the flow constraints, where the scan inputs' hold binds (their setup
has over 3 ns to spare), so that it is the register that sign-off picks at
FF (Implementation Plan, section 5). The other clocks keep the reference
of both corners, since their port budgets bind setup at SS. The tree stage
still picks its references on placement estimates and the route stage
before its global route, and the ECO picks them on the extracted wires.

The ECO and finishing stages of 4bc4085 were then run on r17's routed
database, and sign-off's timing checks alone (``--only timing``) on the
result. The ECO put 174 hold buffers in (r17: 180), its second round found
the margin met, and hold at FF was 11.0 ps in all three modes::

    hold_slack_shift_FF_ns 0.011003   (launched by u_framer.u_fbuf.write_line[10])
    setup_slack_ns         0.006266

The first register of chain 2 left the worst paths. The nearest scan input
was ``g_bank[13].landing_q[32]/SI`` at 11.4 ps, which the flow had read as
11.3 ps on r17's database, above the ECO's 11 ps target.

3 Clean run
===========

Commit 4bc4085 was cloned afresh with an empty ``build/``, and one ``make
signoff`` ran every stage, the whole sign-off with ``--record`` and the
project's final checks, ending with exit 0 after 8,086 s. The stage times
are given below, with r17's. A CI run and the trial above shared the
machine during the route stage.

=========  ==========  ==========
Stage      r18         r17
=========  ==========  ==========
synth      66 s        68 s
floorplan  11 s        9 s
pdn        57 s        55 s
place      250 s       328 s
cts        229 s       231 s
route      3,027 s     2,923 s
eco        1,550 s     1,931 s
finish     290 s       293 s
=========  ==========  ==========

The sign-off passed with every goal met::

    PASS  goals        14 of 14 items passed, 0 s
    figures: ... cell_area_um2=6353.5 ... power_mw=108.48 period_ns=1 setup_slack_ns=0.023264 hold_slack_ns=0.011015 ...
    SIGNOFF PASS sfrm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Hold at FF is 11.0 ps in every mode, on shifts and transfers between
registers, and no port is among the five worst paths of shift mode::

    u_framer.u_desc_queue.entry_end[35][10] -> u_framer.u_desc_queue.entry_end[44][10] 0.0110
    u_scrambler.out_data[48] -> u_cdc_out.wentry[48] 0.0110
    u_framer.u_prefetch.fifo_q[1702] -> u_framer.u_prefetch.fifo_q[1562] 0.0111

DRT-1231 did not appear in this run, and the ECO's first routing attempt
finished. The own checks passed on the final layout::

    PASS  pins  409 signal and 2 supply pins against 411 of the reference, 0 lines differ
    PASS  spare_share            450 spare cells and 45 ties in 45 clusters, 1.27% of 35572 placed cells
    PASS  logic_reach            35077 logic cells, farthest 17.69 um from a cluster centre (limit 20.0), 0 beyond
    PASS  hold_cells  1644 hold cells, limit 2000
    PASS  slvt_share  5.8% of 35572 cells, limit 28%
    clock_estimate: mode shift, 0 domains over 350 ps insertion or 80 ps skew

The scan shift simulation passed through all eight chains with no wrong
bit, and the four-state reset simulation passed.

4 Figures
=========

The figures of this run are given below against 1.1 (run r13) and r17.

==================================  ===================  ===================  ===================
Figure                              1.1 (r13)            1.2 (r17)            1.2 (r18)
==================================  ===================  ===================  ===================
hold cells, all stages              8,149                1,606                1,644
hold cells, tree, route, ECO        6,639, 772, 738      1,285, 141, 180      1,291, 204, 149
hold cells at macro inputs          3,036                624                  659
hold cells at scan inputs           4,216                621                  630
hold cells at other inputs          897                  361                  355
placed cells                        41,667               35,482               35,572
spare clusters, spares and ties     none                 45, 450 and 45       45, 450 and 45
farthest logic cell from a cluster  none                 17.66 um             17.69 um
cell area (``cell_area_um2``)       6,731.6 um2          6,342.8 um2          6,353.5 um2
power of the workload               109.05 mW            108.47 mW            108.48 mW
setup, func and capture, SS         +15.2 ps             +6.3 ps              +23.3 ps
hold, func and capture, FF          +10.9 ps             +11.0 ps             +11.0 ps
hold, shift, FF                     +10.9 ps             +7.6 ps              +11.0 ps
clk_core skew, macro pins included  73.1 ps              59.2 ps              57.8 ps
clk_core macro pins, func, SS       264.8 to 313.0 ps    243.7 to 260.6 ps    243.2 to 259.5 ps
clk_tx skew                         19.6 ps              22.5 ps              21.5 ps
hclk skew                           5.3 ps               1.8 ps               1.7 ps
largest insertion, any mode         313.7 ps             307.4 ps             305.0 ps
IR drop                             2.20%                2.19%                2.19%
==================================  ===================  ===================  ===================

The hold cells at macro inputs are those of the frame buffer and output
FIFO macros' data, address and control pins in the census of the final
layout (``make hold-cells``).

The worst path of each mode and corner is given below in ps, against
1.1's worst slack. Shift mode's setup is bounded by the reset inputs'
1 ns maximum delay, and the others by the port budget of ``sym_tvalid``.

=======  ======  =====  ======  ======  ==========================================================================
Mode     Corner  Check  1.1     1.2     Worst path of 1.2
=======  ======  =====  ======  ======  ==========================================================================
func     SS      setup  15.2    24.1    ``sym_tvalid`` to ``u_framer.u_ingress.write_ptr_q[7]``
func     SS      hold   27.8    27.6    ``u_desc_queue.entry_end[37][6]`` to ``entry_end[22][6]``
func     TT      setup  208.7   188.6   ``sym_tvalid`` to ``u_framer.u_ingress.write_ptr_q[7]``
func     TT      hold   17.7    17.6    ``u_occ_core.occ_sync_stage1[1]`` to ``occ_sync_stage2[1]``
func     FF      setup  292.5   276.8   ``sym_tvalid`` to ``u_framer.u_ingress.write_ptr_q[7]``
func     FF      hold   10.9    11.0    ``u_desc_queue.entry_end[35][10]`` to ``entry_end[44][10]``
shift    SS      setup  831.0   867.4   ``rst_core_n`` to ``u_rst_core_tx.u_sync.sync_stage1``
shift    SS      hold   22.3    27.6    ``u_desc_queue.entry_end[37][6]`` to ``entry_end[22][6]``
shift    TT      setup  876.0   904.3   ``rst_core_n`` to ``u_rst_core_tx.u_sync.sync_stage1``
shift    TT      hold   17.9    18.2    ``u_desc_queue.entry_end[37][6]`` to ``entry_end[22][6]``
shift    FF      setup  898.2   921.3   ``rst_core_n`` to ``u_rst_core_tx.u_sync.sync_stage1``
shift    FF      hold   10.9    11.0    ``u_desc_queue.entry_end[35][10]`` to ``entry_end[44][10]``
capture  SS      setup  15.2    23.3    ``sym_tvalid`` to ``u_framer.u_ingress.write_ptr_q[7]``
capture  SS      hold   27.8    27.6    ``u_desc_queue.entry_end[37][6]`` to ``entry_end[22][6]``
capture  TT      setup  208.0   187.9   ``sym_tvalid`` to ``u_framer.u_ingress.write_ptr_q[7]``
capture  TT      hold   17.7    17.6    ``u_occ_core.occ_sync_stage1[1]`` to ``occ_sync_stage2[1]``
capture  FF      setup  291.7   276.0   ``sym_tvalid`` to ``u_framer.u_ingress.write_ptr_q[7]``
capture  FF      hold   10.9    11.0    ``u_desc_queue.entry_end[35][10]`` to ``entry_end[44][10]``
=======  ======  =====  ======  ======  ==========================================================================

The power of the workload by group is given below in mW against 1.1's
(run r14, section 4), with the macros at their Liberty figure. Both
recorded totals add the IR budget's 38.0 mW for the macros.

===============================  ========  ========
Group                            1.1       1.2
===============================  ========  ========
clock network                    5.054     4.629
registers                        4.079     4.119
combinational, without hold      1.873     1.914
hold cells                       0.276     0.045
spare cells                      none      0.002
macros, Liberty                  59.773    59.771
recorded ``power_mw``            109.05    108.48
===============================  ========  ========

The clock arrivals at SS of each domain in func and shift mode are given
below in ps, with the macro clock pins apart, against 1.1's (run r13).

===================================  ======================  ======================
Domain                               1.1, func and shift     1.2, func and shift
===================================  ======================  ======================
clk_core registers, largest          314 and 312             301.0 and 305.0
clk_core macro pins                  264.8 to 313.0 (func)   243.2 to 259.5 (func)
clk_core skew, macro pins included   73.1                    57.8
clk_tx registers, largest            181 and 258             171.3 and 241.1
clk_tx skew                          19.6                    21.5
hclk registers, largest              137 and 270             135.8 and 267.4
hclk skew                            5.3                     1.7
===================================  ======================  ======================

The routed layout of this run is the README's picture, and the spare
clusters of this run are highlighted below (``make spares-image``).

.. image:: ../doc/images/spare_clusters.png

5 Release run
=============

``signoff run signoff/sfrm.toml --release`` then ran on this build and
passed, with every recorded figure within its tolerance of the figures that
this run's ``--record`` wrote::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS sfrm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    release exit 0 after 1938 s

``make views`` on this build then wrote the views and read them back in
516 s (``views-check: passed``, 0 faults, every mode, corner and check
within 0.00 ps of sign-off), and the integration tables were printed from
them.

6 Not checked
=============

Sign-off's DRC deck ran on 77 of the die's 384 windows, as in every run.
Paths through the macros, the macro power and the IR drop rest on the
macros' typical-only views and are estimates. The trial of section 2 ran
only the timing checks of sign-off on its layout.
