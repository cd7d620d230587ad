.. ============================================================================
.. r19_release13_signoff.rst    clean sign-off run of 1.3, AHB response words and scan_en
.. ============================================================================

===========================================================================
Run r19: Clean Sign-off Run of Release 1.3, AHB Response Words and scan_en
===========================================================================

1 Cause
=======

Two faults of release 1.2 were found. The first is in the AHB slave. The
clk_core process cleared ``response_data`` and ``response_error`` with the
core reset, while an acknowledge raised with them could still be in the
two-stage synchronizer towards hclk. The core reset reaches the hclk side
through its own synchronizer two hclk edges later, so the bus state
``BUS_WAIT`` could take the acknowledge before ``core_reset_h`` and copy the
cleared word and error. A core-side read then ended OKAY with zero, and a
shadow write that the core had refused because a swap was pending ended
OKAY with the word unchanged. The locked testbench's minresets run races
48 reads and 24 refused writes against a 40 ns core reset 8 to 32 ns into
the access. On the RTL of 1.2 it ended with 17 errors (commit cc8dc3c)::

    ERROR minresets: IRQ_ENABLE read raced by a core reset 16.00 ns into it: OKAY with 0x00000000, the core held 0x0000003f
    ERROR minresets:       plan read raced by a core reset 20.62 ns into it: OKAY with 0x00000000, the core held 0x4becbef8
    ERROR minresets: a plan write refused while a swap was pending ended with OKAY at a core reset 20.00 ns into it
    BENCH FAIL

The errors fell at 16.0 to 21.25 ns for the 6 register reads, 20.62 to
24.62 ns for the 5 plan reads and 20.0 to 25.25 ns for the 6 refused
writes. The other eleven runs passed.

The second fault is in the sign-off constraints. Every mode held
``scan_en`` by case analysis (1 in shift, 0 in func and capture), so no
sign-off report timed the scan enable from its pin to the scan flops, the
clock gates' test enables and the controllers' select logic against its
5 ns budget. Only the flow constraints timed it, for placement and repair,
and the integration notes printed a shift row for ``scan_en`` and
``scan_in`` whose figures were those of ``scan_in`` alone.

2 Fix
=====

Commit 1b5288e keeps the response words out of the core reset. They change
only in ``CORE_BUSY`` when a target completes, while the acknowledge and
its synchronized copy are low, and no reset touches them. The request words
that cross the other way (``held_addr``, ``held_write``, ``held_size`` and
``held_wdata``) had the same form on the hclk side, cleared by the AHB
reset while clk_core could still see the request, and are kept out of that
reset too. The crossing reasons for both groups now say how the words
survive a reset of their own domain. The other crossings were read for the
same form. The output FIFO's entries sit in the register file macro, which
no reset changes, and its Gray pointers carry no other word. The underrun
count and the EARLY toggle are ignored in clk_core while the output reset
is seen there.

Commit 29d89e3 leaves ``scan_en`` and ``test_at_speed`` free in
``constraints/shift.sdc``, with the 5 ns input budget from the mean scan_clk
arrival, as ``constraints/flow.sdc`` already had them. The views' port
table gives each test pin a row of its own.

With the RTL of 1b5288e all twelve bench runs pass (bench 18 of 18), and
coverage (3 of 3) and the mutants (4 of 4, survivors 94 and 99 as before)
pass. The early sign-off of the new placement passed with the changed shift
constraints (``constrained``, ``sdc`` and ``exceptions``).

The machine held no routed database of 1.2, and an ECO needs that database
rebuilt and signed off first, so the change was laid out as a new run from
synthesis in the outline and pins of 1.2.

3 Clean run
===========

Commit 29d89e3 was cloned afresh with an empty ``build/``, and one ``make
signoff`` ran every stage, the whole sign-off with ``--record`` and the
project's final checks, ending with exit 0 after 7,456 s. The stage times
are given below, with r18's. A CI run shared the machine during the route
stage.

=========  ==========  ==========
Stage      r19         r18
=========  ==========  ==========
synth      86 s        66 s
floorplan  12 s        11 s
pdn        67 s        57 s
place      370 s       250 s
cts        270 s       229 s
route      2,751 s     3,027 s
eco        1,120 s     1,550 s
finish     242 s       290 s
=========  ==========  ==========

Global routing ended with no overflow and detailed routing with no
violation. The ECO's first routing attempt finished, with no DRT-1231, and
its second round found the hold margin met. The sign-off passed with every
goal met::

    PASS  slack        60 of 60 items passed, 283 s
    PASS  gatesim      24 of 24 items passed, 1942 s
    PASS  goals        14 of 14 items passed, 0 s
    figures: ... cell_area_um2=6338.8 ... power_mw=108.41 period_ns=1 setup_slack_ns=0.012766 hold_slack_ns=0.010042 ...
    SIGNOFF PASS sfrm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The own checks passed on the final layout::

    PASS  pins  409 signal and 2 supply pins against 411 of the reference, 0 lines differ
    PASS  spare_share            450 spare cells and 45 ties in 45 clusters, 1.27% of 35376 placed cells
    PASS  logic_reach            34881 logic cells, farthest 17.74 um from a cluster centre (limit 20.0), 0 beyond
    PASS  hold_cells  1632 hold cells, limit 2000
    PASS  slvt_share  6.1% of 35376 cells, limit 28%
    clock_estimate: mode shift, 0 domains over 350 ps insertion or 80 ps skew
    scan: PASS

The scan shift simulation passed through all eight chains with no wrong
bit, and the four-state reset simulation passed.

4 scan_en in sign-off
=====================

In shift mode ``scan_en`` is now timed at 9,857 endpoints: 9,853 scan
enables of scan flops and clock gates, and the 4 asynchronous select pins
of the two controllers. Its worst slacks are below, against the 5 ns input
budget from the mean scan_clk arrival, with ``test_at_speed`` beside it.

=================  ======  ========  ===========  =================================================
Port               Corner  Check     Slack        Endpoint
=================  ======  ========  ===========  =================================================
``scan_en``        SS      setup     2,119.2 ps   ``u_cdc_out.queue_entry[0][10]/SE``
``scan_en``        SS      hold      92.6 ps      ``u_framer.u_fbuf.g_bank[8].landing_q[0]/SE``
``scan_en``        FF      setup     3,246.3 ps   ``u_cdc_out.queue_entry[0][10]/SE``
``scan_en``        FF      hold      33.9 ps      ``u_framer.u_fbuf.g_bank[8].landing_q[0]/SE``
``test_at_speed``  SS      removal   279.7 ps     ``u_occ_tx.occ_scan_select/SETN``
``test_at_speed``  FF      removal   166.5 ps     ``u_occ_tx.occ_scan_select/SETN``
=================  ======  ========  ===========  =================================================

The placement's repair spreads the scan enable net as a string of
``BUFx16f`` buffers, each driving about 30 loads and the next buffer. The
farthest scan flop sits behind 42 cells from the pin and is reached 2.65 ns
after it at SS. That leaves 2.1 ns of the budget, and is listed as a
weakness of the release rather than changed here.

5 Figures
=========

The figures of this run are given below against 1.2 (run r18).

==================================  ===================  ===================
Figure                              1.2 (r18)            1.3 (r19)
==================================  ===================  ===================
hold cells, all stages              1,644                1,632
hold cells, tree, route, ECO        1,291, 204, 149      1,365, 106, 161
hold cells at macro inputs          659                  676
hold cells at scan inputs           630                  614
hold cells at other inputs          355                  342
placed cells                        35,572               35,376
spare clusters, spares and ties     45, 450 and 45       45, 450 and 45
farthest logic cell from a cluster  17.69 um             17.74 um
cell area (``cell_area_um2``)       6,353.5 um2          6,338.8 um2
power of the workload               108.48 mW            108.41 mW
setup, func and capture, SS         +23.3 ps             +12.8 ps
hold, every mode, FF                +11.0 ps             +10.0 ps
hold, every mode, TT                +17.6 ps             +17.6 ps
clk_core skew, macro pins included  57.8 ps              45.6 ps
clk_core macro pins, func, SS       243.2 to 259.5 ps    243.2 to 256.9 ps
clk_tx skew                         21.5 ps              22.3 ps
hclk skew                           1.7 ps               37.1 ps
largest insertion, any mode         305.0 ps             294.8 ps
SLVT share of cells                 5.8%                 6.1%
IR drop                             2.19%                2.20%
==================================  ===================  ===================

The hclk domain's skew rose because the request words, now without a
reset, load only on an enable, so synthesis gives them a clock gate of
their own and the tree builder balances that gated branch against the free
ones coarsely (Implementation Plan, section 3.4). It stays within 80 ps.

The worst path of each mode and corner is given below in ps, against
1.2's worst slack. Shift mode's setup is bounded by the reset inputs'
1 ns maximum delay.

=======  ======  =====  ======  ======  ==========================================================================
Mode     Corner  Check  1.2     1.3     Worst path of 1.3
=======  ======  =====  ======  ======  ==========================================================================
func     SS      setup  24.1    12.8    ``u_packer.placed_pops_q[1]`` to ``u_prefetch.adv_select_q[43]``
func     SS      hold   27.6    28.2    ``desc_data[6]`` to ``u_desc_queue.desc_hold[9]``
func     TT      setup  188.6   195.1   ``sym_tlast`` to ``u_ingress.select_next_q[36]``
func     TT      hold   17.6    17.6    ``u_occ_core.occ_sync_stage1[1]`` to ``occ_sync_stage2[1]``
func     FF      setup  276.8   255.5   ``sym_tlast`` to ``u_ingress.select_next_q[36]``
func     FF      hold   11.0    10.0    ``u_fbuf.g_bank[9].landing_q[10]`` to ``landing_q[27]/SI``
shift    SS      setup  867.4   800.9   ``rst_core_n`` to ``u_rst_core_ahb.u_sync.sync_stage1``
shift    SS      hold   27.6    26.3    ``desc_data[6]`` to ``u_desc_queue.desc_hold[9]``
shift    TT      setup  904.3   855.8   ``rst_core_n`` to ``u_rst_core_ahb.u_sync.sync_stage1``
shift    TT      hold   18.2    18.7    ``desc_data[6]`` to ``u_desc_queue.desc_hold[9]``
shift    FF      setup  921.3   881.6   ``rst_core_n`` to ``u_rst_core_ahb.u_sync.sync_stage1``
shift    FF      hold   11.0    10.0    ``u_fbuf.g_bank[9].landing_q[10]`` to ``landing_q[27]/SI``
capture  SS      setup  23.3    12.8    ``u_packer.placed_pops_q[1]`` to ``u_prefetch.adv_select_q[43]``
capture  SS      hold   27.6    27.3    ``desc_data[6]`` to ``u_desc_queue.desc_hold[9]``
capture  TT      setup  187.9   194.3   ``sym_tlast`` to ``u_ingress.select_next_q[36]``
capture  TT      hold   17.6    17.6    ``u_occ_core.occ_sync_stage1[1]`` to ``occ_sync_stage2[1]``
capture  FF      setup  276.0   254.7   ``sym_tlast`` to ``u_ingress.select_next_q[36]``
capture  FF      hold   11.0    10.0    ``u_fbuf.g_bank[9].landing_q[10]`` to ``landing_q[27]/SI``
=======  ======  =====  ======  ======  ==========================================================================

Setup at SS is the packer's position update into the prefetch select, the
path that 1.1 also ended on (+15.2 ps), and it moves with placement between
runs of one netlist. Hold at FF is the flow's 10 ps margin, reached by the
ECO's repair. The register names drop the ``u_framer`` level.

The power of the workload by group is given below in mW against 1.2, as
the sign-off reports it. Both totals add the IR budget's 38.0 mW for the
macros to their Liberty figure.

===============================  ========  ========
Group                            1.2       1.3
===============================  ========  ========
clock network                    4.629     4.606
registers                        4.119     4.071
combinational, hold and spares   1.961     1.957
macros                           97.771    97.771
recorded ``power_mw``            108.48    108.41
===============================  ========  ========

The routed layout of this run is the README's picture, and the spare
clusters of this run are highlighted below (``make spares-image``).

.. image:: ../doc/images/spare_clusters.png

6 Release run and views
=======================

``signoff run signoff/sfrm.toml --release`` then ran on this build and
passed, with every recorded figure within its tolerance of the figures that
this run's ``--record`` wrote::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS sfrm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    release exit 0 after 1767 s

The record's figures differ from r18's as the change explains: one
exception fewer (the case analysis of ``scan_en`` in shift), 9,890 more
timed endpoints (those of ``scan_en`` and ``test_at_speed``) and 154 fewer
synthesized cells, since the 81 crossing bits lost their reset logic.

``make views`` on this build then wrote the views and read them back in
371 s (``views-check: passed``, 0 faults, every mode, corner and check of
the views' timing within 0.00 ps of sign-off), and the integration tables
were printed from them (``make views-tables VIEW_RUN="run r19"``). The
shift row of ``scan_en`` there gives its own figures (setup 2,119.2 ps at
SS, hold 92.6 ps at SS and 33.9 ps at FF).

7 Not checked
=============

Sign-off's DRC deck ran on 77 of the die's 384 windows, as in every run.
Paths through the macros, the macro power and the IR drop rest on the
macros' typical-only views and are estimates. The AHB reset against the
held request words is not reached by any bench run (verification summary,
section 8). The scan enable's buffer string was not rebuilt, only timed.
