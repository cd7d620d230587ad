.. ============================================================================
.. r15_tree_trial.rst    macro clock offset and chain order at the tree stage
.. ============================================================================

==========================================================
Run r15: Macro Clock Offset and Chain Order at the Tree
==========================================================

1 What was run
==============

Run r14 found 8,149 hold cells in release 1.1, 4,216 of them at scan inputs
and 3,036 at macro inputs. This run judged the changes of the
Implementation Plan, sections 3.5 and 3.6, at the tree stage on the
placement of release 1.2, one change after another, before any routing.
Each trial ran ``make cts`` in the main build with four threads, and
``scripts/hold_cells.tcl`` and ``scripts/clock_estimate.tcl`` read the
result. The trials are listed below.

=====  ========  =================================================================
Trial  Commit    Tree stage
=====  ========  =================================================================
T0     8666580   unchanged flow of 1.1 on 1.2's netlist
T1     (work)    macro buffers one tree level up and aimed 30 ps ahead, HB delay
                 cells lifted for the hold repair alone
T2     503eef3   T1 and the chains reordered by leaf driver, leaves in serpentine
                 order over their centres
T3     46f6f3d   T2 after the design review (findings K1 to K3): macro target no
                 earlier than the earliest register leaf, leaves ranked by the mean
                 place of their flops along the stitched chain, pins at 1.1's places
T4     (work)    T3 with each leaf's flops in nearest-neighbour order and the
                 nearest leaf next (finding K4)
T5     046e951   T3 with each leaf's flops in their stitched order and the leaf
                 with the nearest end next, the scan-out path moved only where it
                 leaves every functional load, and the spare cells
=====  ========  =================================================================

T2 was also taken through routing in a separate build (section 4), as a
check that the offset and the delay cells survive the route and the ECO
repair.

2 Hold cells at the tree stage
==============================

The hold cells that the tree stage inserted in each trial are given below
by endpoint class, with 1.1's tree stage (run r14) for reference.

================================  ======  ======  ======  ======  ======  ======
Endpoint class                    1.1     T0      T1      T2      T3      T4
================================  ======  ======  ======  ======  ======  ======
``fakeram_256x64`` data           2,146   1,844   287     254     345     363
``fakeram_256x64`` address        72      78      15      9       22      23
``fakeram_256x64`` control        18      17      3       2       2       4
``fakeregfile_64x64`` data        422     388     110     103     115     118
``fakeregfile_64x64`` address     28      17      0       0       2       2
``fakeregfile_64x64`` control     5       2       0       0       0       0
register SI                       3,197   2,948   2,799   284     244     549
register D and others             652     751     273     276     262     264
logic input                       99      9       28      26      31      32
total                             6,639   6,054   3,515   954     1,023   1,355
================================  ======  ======  ======  ======  ======  ======

The chain order trades scan wire against hold cells at scan inputs. A
shift inside one leaf meets hold only by the register's clock-to-output and
its wire, and the shorter the wire the more of them fall under the 10 ps
margin. The scan wire length (Manhattan, QN to SI, on the same placement)
and the tree stage's hold cells of each order are given below.

============================================  ===========  ==========  ==========
Chain order                                   Scan wire    SI cells    All cells
============================================  ===========  ==========  ==========
as stitched at placement (no reorder)         23.7 mm      2,799 (T1)  3,515
leaves in serpentine over their centres (T2)  42.1 mm      284         954
leaves by mean stitched place (T3)            51.5 mm      244         1,023
nearest neighbour (T4)                        26.1 mm      549         1,355
stitched within a leaf, nearest end (T5)      33.3 mm      495         1,289
============================================  ===========  ==========  ==========

T5 is kept. It adds 9.6 mm of wire to the functional nets that the chains
share, against 18 mm or more for T2 and T3, and its 1,289 cells leave room
under the 2,000 of the whole flow. With the spare cells placed (commit
046e951) its tree stage inserts 1,287 hold cells.

The delay cells take the macro inputs from about 2.2 cells a pin to about
one, and the offset leaves about a third of the data pins without a cell.
Scan inputs barely moved in T1, because a shift between two leaves misses
hold by a few ps whatever the cell, and each miss takes one cell. The chain
order of T2 takes them from 2,799 to 284. T3 puts back some macro cells,
since the clamp holds the output FIFO's read clocks and the earliest frame
buffer banks at the earliest register leaf. Every hold cell from T1 on is
``HB4xp67_ASAP7_75t_R``. The repair's own lines of T3 are::

    cts: clk_core leaves and macro pins within 57.4 ps
    cts: clk_tx leaves and macro pins within 20.1 ps
    [INFO RSZ-0046] Found 932 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1023 hold buffers.

3 Clock arrivals at the tree stage
==================================

Insertion and skew from ``scripts/clock_estimate.tcl`` on placement
estimates at SS are given below for 1.1's tree stage (run r13) and T3, in
ps. The macro pins count in their domain, and are also shown apart.

=========  =========  ==============  ===============  ============  ===============  ============
Mode       Clock      Sinks           1.1 arrivals     1.1 skew      T3 arrivals      T3 skew
=========  =========  ==============  ===============  ============  ===============  ============
func       clk_core   all             249.2 to 319.0   69.8          251.5 to 300.9   49.4
func       clk_core   macro pins      270.9 to 315.7   44.8          251.5 to 273.7   22.2
func       clk_tx     all             165.6 to 178.8   13.3          151.8 to 171.5   19.7
func       clk_tx     macro pins      169.7 to 172.9   3.2           151.8 to 154.3   2.5
func       hclk       all             150.0 to 156.4   6.5           156.3 to 157.4   1.1
shift      scan_clk   clk_core        250.9 to 320.7   69.8          254.2 to 303.6   49.4
shift      scan_clk   clk_tx          259.6 to 272.9   13.3          244.1 to 263.8   19.7
shift      scan_clk   hclk            291.6 to 298.1   6.5           298.0 to 299.1   1.1
capture    clk_core   all             249.2 to 319.0   69.8          251.5 to 300.9   49.4
capture    clk_tx     all             165.6 to 178.8   13.3          151.8 to 171.5   19.7
=========  =========  ==============  ===============  ============  ===============  ============

In T3 the clk_core macro pins lead the register mean (278.6 ps) by 5 to
27 ps and sit at the early end of the domain, where T2 had put bank 7
5.9 ps below the earliest register. The far macros (the output FIFO's write
clocks, HP0 and bank 0) lead by the least, because their buffers hang up to
71 um from the tree level they take, at their largest size. The clk_tx read
clocks now lead by 17 ps instead of 31 ps. Insertion is at most 304 ps, in
shift mode.

4 Routing of T2
===============

T2 was routed in a build of its own (``make route`` and then ``make
finish``, eight threads for detailed routing). The route stage's repair on
the global routes added 177 hold cells (1.1: 772), and the detailed routing
ended with no violations::

    [INFO RSZ-0046] Found 175 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 177 hold buffers.
    route: drc_count                    0
    route: wns_ps_clk_core_slow         -0.9

The ECO stage, on the extracted routes, added 150 in two rounds (1.1: 738)
and took 1,224 s (1.1: 3,712 s)::

    [INFO RSZ-0046] Found 154 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 130 hold buffers.
    eco: round 2 finds the hold margin met

The final layout of T2 has 1,281 hold cells (954 at the tree, 177 at the
route and 150 in the ECO rounds), 34,758 cells and 6,254.8 um2 of cell
area. Setup is +25.0 ps at SS and hold +10.6 ps at FF on clk_core. On the
extracted layout the clock tree check gives clk_core 238.1 to 300.6 ps
(skew 62.5 ps) with the macro pins at 238.1 to 254.0 ps, and clk_tx
135.6 to 174.5 ps (38.9 ps), so routing widened the clk_core spread by
6.3 ps.

The sign-off equivalence check on this layout failed::

    FAIL  equiv        4 of 6 items passed, 42 s
            fail registers: 38 of 9278 registers' next states differ from the synthesised netlist
            fail macros: 2 of 1638 macro inputs differ from the synthesised netlist

The reorder had moved the scan-out path to the new tail at the first buffer
from the port, and on three chains that buffer also drove logic (chain 1:
``place3504``, a BUFx5 with eleven loads on ``u_ingress.beat_data[6]``),
which then followed the new tail. The workload simulation of the power
check failed in the same way, with bit 6 of some symbols wrong. The
reorder now moves the path only where it leaves every functional load
behind. On the tree stage of commit 046e951 the fanout of every flop
outside its scan input is equal before and after the tree stage, and the
equivalence check passes on that database (6 of 6 items).

5 Result
========

T5 meets the tree-stage targets: 1,287 hold cells with the spares against
at most 2,000 for the whole flow, clk_core skew within 57.4 ps over its
leaves and macro pins, and insertion at most 304 ps in every mode (T3's
figures, whose tree T5 shares). The route and ECO repair of T2 added 327
more, against 1,510 in 1.1. The flow goes on to the release run with T5.

Not checked here: sign-off timing of T3 to T5 (their figures are placement
estimates), and T5 through routing, which the release run does.
