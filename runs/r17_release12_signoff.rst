.. ============================================================================
.. r17_release12_signoff.rst    clean sign-off run of release 1.2 with the new spare cover
.. ============================================================================

===============================================================
Run r17: Clean Sign-off Run of Release 1.2 with the Spare Cover
===============================================================

1 What was run
==============

Commit cae7523, which adds the free places of the core to the spare cover
after run r16, was cloned afresh with an empty ``build/``, and one ``make
signoff`` ran every stage, the whole sign-off with ``--record`` and the
project's final checks. The stage times are given below, with r16's. A CI
run shared the machine during the route stage of r17.

=========  ==========  ==========
Stage      r17         r16
=========  ==========  ==========
synth      68 s        48 s
floorplan  9 s         8 s
pdn        55 s        47 s
place      328 s       197 s
cts        231 s       186 s
route      2,923 s     2,104 s
eco        1,931 s     1,534 s
finish     293 s       281 s
=========  ==========  ==========

The sign-off passed with every goal met::

    PASS  goals        14 of 14 items passed, 0 s
    figures: ... cell_area_um2=6342.8 ... power_mw=108.47 period_ns=1 setup_slack_ns=0.006273 hold_slack_ns=0.007577 ...
    SIGNOFF PASS sfrm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The spare check, which failed in r16, passed on the final layout::

    PASS  spare_share            450 spare cells and 45 ties in 45 clusters, 1.27% of 35482 placed cells
    PASS  logic_reach            34987 logic cells, farthest 17.66 um from a cluster centre (limit 20.0), 0 beyond

The 45 clusters are highlighted on the final layout below (``make
spares-image``), with the wires hidden. About two sit in each pin channel,
and the rest cover the middle band, its empty west part included.

.. image:: ../doc/images/spare_clusters.png

2 Figures
=========

The figures of this run are given below against 1.1 (run r13) and r16.

==================================  ===================  ===================  ===================
Figure                              1.1 (r13)            1.2 (r16)            1.2 (r17)
==================================  ===================  ===================  ===================
hold cells, all stages              8,149                1,604                1,606
hold cells, tree, route, ECO        6,639, 772, 738      1,287, 149, 168      1,285, 141, 180
placed cells                        41,667               35,408               35,482
spare clusters, spares and ties     none                 39, 390 and 39       45, 450 and 45
farthest logic cell from a cluster  none                 25.51 um             17.66 um
cell area (``cell_area_um2``)       6,731.6 um2          6,331.8 um2          6,342.8 um2
power of the workload               109.05 mW            108.46 mW            108.47 mW
setup, func and capture, SS         +15.2 ps             +23.1 ps             +6.3 ps
hold, func and capture, FF          +10.9 ps             +11.0 ps             +11.0 ps
hold, shift, FF                     +10.9 ps             +11.0 ps             +7.6 ps
clk_core skew, macro pins included  73.1 ps              57.2 ps              59.2 ps
clk_core macro pins, func, SS       264.8 to 313.0 ps    242.8 to 260.1 ps    243.7 to 260.6 ps
clk_tx skew                         19.6 ps              20.9 ps              22.5 ps
hclk skew                           5.3 ps               1.8 ps               1.8 ps
largest insertion, any mode         313.7 ps             300.9 ps             307.4 ps
==================================  ===================  ===================  ===================

The power of the workload by group is that of r16 within 0.01 mW: clock
network 4.628 mW, registers 4.121 mW, combinational logic 1.905 mW, hold
cells 0.045 mW, spare cells 0.002 mW, macros 59.771 mW from Liberty and
38.0 mW from the IR budget's figures.

3 Setup and hold against 1.1
============================

Setup at SS is +6.3 ps, on the packer-to-prefetch select path that has
been the block's worst since the four-lane design
(``u_packer.placed_valid_q`` to ``u_prefetch.adv_select_q[43]``), against
+15.2 ps in 1.1 and +23.1 ps in r16. The path is held by the same repair in
every run, and the spread between r16 and r17 comes from placement, since
the netlist and constraints are the same.

Hold in shift mode at FF is +7.6 ps, under the flow's 10 ps repair margin
though above the limit of 0::

    Startpoint: scan_in[2] (input port clocked by scan_clk)
    Endpoint: u_framer.u_ingress.beat_data[103]
      0.1531 ^ u_framer.u_desc_queue.entry_desc[45][16]/CLK (SDFHx1_ASAP7_75t_L)   <- port reference
      0.1969 ^ u_framer.u_ingress.beat_data[103]/CLK (SDFHx1_ASAP7_75t_L)
                                        0.0076   slack (MET)

The path is the head of chain 2. The port's delay counts from the mean
clock arrival of the mode, and the chain's first flop hangs on a leaf
44 ps later than the reference at FF. The flow's repair and its ECO rounds
time the flow constraints, whose scan-in reference is the clk_core mean of
the tree rather than shift mode's, and read this path above the margin.
It is left open in ``signoff/pending`` as ``hold_margin``: an ECO round that
also times the shift constraints at the scan ports, or a first flop on an
early leaf, would close it.

4 DRT-1231
==========

The ECO stage's first routing attempt stopped once more on the scan enable
pin of a descriptor queue flop, ``u_framer.u_desc_queue.entry_desc[45][0]/SE``,
and the second attempt finished with no violation. Every pin that the
error has named in four runs is an M2-drawn pin (SE or D) of an
``SDFHx1_ASAP7_75t_L`` flop of the descriptor queue (run r16, section 4).

5 Release run
=============

``signoff run signoff/sfrm.toml --release`` then ran on this build and
passed, with every recorded figure within its tolerance of the figures that
this run's ``--record`` wrote::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS sfrm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    release exit 0 after 1819 s

``make views`` on this build wrote the views and read them back
(``views-check: passed``, 0 faults, every mode, corner and check within
0.00 ps of sign-off), and the integration tables were printed from them.
