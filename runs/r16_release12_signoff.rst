.. ============================================================================
.. r16_release12_signoff.rst    first clean sign-off run of release 1.2
.. ============================================================================

=================================================
Run r16: First Clean Sign-off Run of Release 1.2
=================================================

1 What was run
==============

Commit 046e951 was cloned afresh, ``build/`` was linked to an empty folder,
and one ``make signoff`` ran every stage from synthesis to GDS, the whole
sign-off with ``--record``, and the project's final checks. The stage times
are given below (four threads, eight for detailed routing).

=========  ==========  =====================================================
Stage      Time        1.1 (run r13, the 1.0 stages and the ECO)
=========  ==========  =====================================================
synth      48 s        60 s
floorplan  8 s         9 s
pdn        47 s        58 s
place      197 s       193 s
cts        186 s       240 s
route      2,104 s     2,211 s
eco        1,534 s     3,712 s
finish     281 s       270 s
sign-off   1,750 s     1,770 s
=========  ==========  =====================================================

The sign-off ended with every check passing::

    PASS  goals        14 of 14 items passed, 0 s
    figures: ... cell_area_um2=6331.8 ... power_mw=108.46 period_ns=1 setup_slack_ns=0.023128 hold_slack_ns=0.010995 ...
    SIGNOFF PASS sfrm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

One own check failed, so ``make signoff`` ended with an error and the
release run was not started::

    FAIL  logic_reach            34979 logic cells, farthest 25.51 um from a cluster centre (limit 20.0), 8 beyond: wire6573 at (49.68, 89.23) from c20

2 Spare reach
=============

The clusters were chosen at global placement to reach every placed cell,
the macro pins and the ports within 18.5 um, and at placement the farthest
logic cell was 17.9 um away. The tree and route stages then put eleven
buffers more than 18.5 um from any cluster, in the part of the middle band
west of the logic that the global placement had left empty (around 50 um
east and 85 to 108 um north) and near the south-east end of the FIFO
stack: four clock tree buffers (``clkbuf_6_20__f_core_clk`` at 23.3 um),
six long-wire buffers of the repair (``wire6573`` at 25.5 um) and one scan
trunk buffer. The spare placement now also covers every free place of the
core outside the macro halos, so a buffer that a later stage puts in an
empty region still has a cluster in reach. On this run's placement that
takes 45 clusters instead of 39 (450 spares and 45 ties, 1.38% of the
placed cells), and every cell of this run's final layout lies within
17.7 um of one of them (commit cae7523). Run r17 shows the new clusters.

3 Before and after
==================

The table below sets the final layout of this run against that of release
1.1 (run r13). Slack is at SS with 5% OCV and the specified uncertainty,
hold at FF unless stated, on extracted parasitics.

==================================  ===================  ===================
Figure                              1.1 (r13)            1.2 (r16)
==================================  ===================  ===================
hold cells, all stages              8,149                1,604
hold cells at the tree stage        6,639                1,287
hold cells at the route stage       772                  149
hold cells in the ECO rounds        738                  168
hold cell area                      594.1 um2            163.7 um2
placed cells                        41,667               35,408
spare cells and ties                none                 390 and 39
cell area (``cell_area_um2``)       6,731.6 um2          6,331.8 um2
power of the workload               109.05 mW            108.46 mW
setup, func and capture, SS         +15.2 ps             +23.1 ps
setup, func, TT and FF              +208.7, +292.7 ps    +191.8, +279.1 ps
setup, shift, SS                    +830.8 ps            +847.9 ps
hold, every mode, FF                +10.9 ps             +11.0 ps
hold, func and capture, SS and TT   +27.7, +17.7 ps      +30.2, +17.6 ps
hold, shift, SS and TT              +22.3, +17.9 ps      +30.8, +19.2 ps
static IR drop                      2.20%                2.19%
wire length                         411.2 mm             412.0 mm
==================================  ===================  ===================

The hold cells of this run are given by endpoint class below
(``make hold-cells``), with 1.1's from run r14.

================================  ===========  ===========
Endpoint class                    1.1 (r13)    1.2 (r16)
================================  ===========  ===========
``fakeram_256x64`` data           2,392        460
``fakeram_256x64`` address        98           24
``fakeram_256x64`` control        27           7
``fakeregfile_64x64`` data        481          118
``fakeregfile_64x64`` address     31           4
``fakeregfile_64x64`` control     7            0
register SI                       4,216        632
register D and others             773          300
logic input                       124          59
total                             8,149        1,604
================================  ===========  ===========

The power of the workload by group is given below, from the sign-off's
per-instance table, with the 38.0 mW that the sign-off adds for the macros
at the IR budget's figures (18 x 2.0 mW and 2 x 1.0 mW) in the total.

=====================  ===========  ===========
Group                  1.1 (r13)    1.2 (r16)
=====================  ===========  ===========
clock network          5.054 mW     4.621 mW
registers              4.079 mW     4.124 mW
combinational logic    1.873 mW     1.902 mW
hold cells             0.276 mW     0.044 mW
spare cells            none         0.002 mW
macros (Liberty)       59.773 mW    59.771 mW
macros (budget)        38.000 mW    38.000 mW
total                  109.05 mW    108.46 mW
=====================  ===========  ===========

The clock network gains most, since the leaf drivers are smaller where the
register spread is tighter, and the hold cells give the rest. The spare
cells add leakage only.

Insertion and skew at SS, from the clock tree check on the extracted
layout, are given below in ps, with the macro clock pins apart.

=========  =========  ============  ================  ==========  ================  ==========
Mode       Clock      Sinks         1.1 arrivals      1.1 skew    1.2 arrivals      1.2 skew
=========  =========  ============  ================  ==========  ================  ==========
func       clk_core   all           240.6 to 313.7    73.1        242.8 to 300.0    57.2
func       clk_core   macro pins    264.8 to 313.0    48.2        242.8 to 260.1    17.3
func       clk_tx     all           161.1 to 180.7    19.6        149.7 to 170.6    20.9
func       clk_tx     macro pins    164.5 to 169.3    4.8         149.7 to 151.5    1.9
func       hclk       all           131.4 to 136.7    5.3         133.6 to 135.4    1.8
shift      scan_clk   clk_core      238.8 to 311.9    73.1        243.7 to 300.9    57.2
shift      scan_clk   clk_tx        238.3 to 257.8    19.6        219.2 to 240.1    20.9
shift      scan_clk   hclk          264.6 to 269.9    5.3         261.0 to 262.9    1.8
capture    clk_core   all           240.6 to 313.7    73.1        242.8 to 300.0    57.2
capture    clk_tx     all           161.1 to 180.7    19.6        149.7 to 170.6    20.9
=========  =========  ============  ================  ==========  ================  ==========

The clk_core macro pins now sit at the early end of the domain, 20 ps ahead
of the register mean on average, and the domain's skew fell from 73.1 to
57.2 ps. The latest clk_core sink is 300.9 ps, in shift mode.

4 DRT-1231
==========

The ECO stage's first routing attempt stopped once, as in runs r11 and
r13::

    [ERROR DRT-1231] Pin u_framer.u_desc_queue.entry_end\[20\]\[9\]/SE does not have access point
    eco: u_framer.u_desc_queue.entry_end\[20\]\[9\]/SE has no access point, so net599 is routed again

The pins that it has named in three runs are ``entry_end[11][9]/SE`` and
``entry_end[9][0]/D`` (r13) and ``entry_end[20][9]/SE`` (r16). All are pins
of ``SDFHx1_ASAP7_75t_L`` flops of the descriptor queue, and both pin kinds
are drawn on M2 in that cell (SE as an M2 bar along the whole cell, D as a
short M2 bar), in the densest part of the middle band, between rows of
clock gates and other queue flops. The pin's net (``net599``, a branch of
the ``scan_en`` tree) was not changed by the repair, and the route and ECO
databases hold the same cells within 1.5 um of the flop, so no ECO cell
was placed against it. The access points that the route stage stored in
the database differ within one master and orientation: this pin's point is
on the west M1 leg of the SE pin (0.225 um into the cell), next to the
abutting ``OR4x1`` cell ``_39058_``, where two other queue flops of the
same master and orientation nearby (``entry_end[27][9]``,
``entry_end[45][12]``) take theirs on the east leg (1.215 um). The router
reached the pin in the route stage and lost its access point only when its
search and repair ripped up the net in the ECO session, which computes pin
access again for each unique instance class, so a point that the route
stage chose for this placement context is not among those of the ECO
session's class. That is the likely cause, and the rest of the trigger
inside the router was not found. The second attempt
routed the net again and finished with no violation, and ``eco_drc.rpt``
is empty.

5 Not done in this run
======================

The release run and ``make views`` of the signed layout wait on a clean run
of commit cae7523 with the new spare cover. The views of this build were
written and read back separately (``make views`` in its folder), and the
integration tables were printed from them.
