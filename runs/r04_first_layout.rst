.. ============================================================================
.. r04_first_layout.rst    first routed layout, GDS and sign-off
.. ============================================================================

==========================================
Run r04: First Routed Layout and Sign-off
==========================================

1 What was run
==============

``make finish`` on the RTL of the commit "Verification summary: runs,
figures and surviving mutants". It ran synthesis, the floorplan, the power
grid and placement again on that RTL, then the clock tree stage of r03, the
route stage with eight threads pinned for routing, and the finish stage.
``signoff run signoff/sfrm.toml -j 8`` then read the final database and
GDS, and ``scripts/clock_estimate.tcl`` read the final database with its
extracted parasitics in the three modes.

The stage times are below.

=========  ========  =========================================
Stage      Time      Threads
=========  ========  =========================================
synth      27 s      one
floorplan  12 s      four
pdn        41 s      four
place      128 s     four
cts        235 s     four
route      1,675 s   eight
finish     191 s     four
=========  ========  =========================================

2 Result
========

The cell counts and the routing figures are below. Cells are placed
standard cells without taps and filler.

==============================  ============================  ===================
Figure                          Value                         Target
==============================  ============================  ===================
cells after placement           23,877
cells after the clock tree      32,962 (8,221 hold buffers)
cells after routing             34,101 (1,139 hold buffers)   about 48,000
utilization after routing       56.6%
global route overflow           0 (14.3% of the tracks)       0
wire length, global route       359,710 um
router violations               11,990, 1,518, ... 0          0
antenna violations              0                             0
filler cells                    402,793
GDS                             written (73.5 MB)
==============================  ============================  ===================

Slack per clock and corner is below, at global route after two rounds of
repair and then on the extracted final layout. Setup is at the slow corner
and hold at both.

==========  ===========  ============  ===========  ============  ============
Clock       Setup, GR    Setup, final  Hold, GR     Hold, final   Hold, final
                                       (both)       (slow)        (fast)
==========  ===========  ============  ===========  ============  ============
clk_core    +10.3 ps     +30.8 ps      +10.0 ps     -11.7 ps      -7.8 ps
clk_tx      +599.3 ps    +606.7 ps     +10.0 ps     +26.0 ps      +7.8 ps
hclk        +1,087.1 ps  +1,086.5 ps   +10.1 ps     +27.8 ps      +3.4 ps
scan_clk    +2,411.0 ps  +2,471.2 ps   +10.0 ps     +22.1 ps      -7.0 ps
==========  ===========  ============  ===========  ============  ============

TNS is 0 on every clock at both stages. The clock tree on the extracted
layout gave the figures below.

========  =========  ============  ===========  ==========
Mode      Clock      Insertion     Skew         Limit
========  =========  ============  ===========  ==========
func      clk_core   246-373 ps    127 ps       350 / 80
func      clk_tx     153-205 ps    52 ps        350 / 80
func      hclk       111-115 ps    4 ps         350 / 80
shift     scan_clk   255-382 ps    127 ps       clk_core domain
shift     scan_clk   215-267 ps    52 ps        clk_tx domain
shift     scan_clk   200-204 ps    4 ps         hclk domain
========  =========  ============  ===========  ==========

Capture mode gives the func figures for clk_core and clk_tx and the shift
figures for hclk. Power at the slow corner is 28.0 mW, 17.6 mW of it in the
macros, and the supply drop 2.17% on VDD and 1.53% on VSS from the grid's
own M9 pins.

3 Diagnosis
===========

Detailed routing met the rules from a global route with no overflow, so
the congestion map was not needed. The first routed run stopped after
detailed routing with::

    [ERROR DPL-0050] No fillers found for RVTN.

The filler list named the LVT cells alone, while repair placed RVT and SLVT
cells in the same rows. Every flavour's filler is now listed. The check
that gates detailed routing also stopped an earlier run, where hold at the
fast corner stood at -9.5 ps after one round of repair at global route,
because the incremental reroute after the repair moved wires again. Repair
now runs up to three rounds and the second one met the limit.

Hold on the extracted layout is worse than at global route by about 20 ps.
The worst path runs from a frame buffer landing register to the prefetch
FIFO, between two cloned gates of different delay::

    24.5  181.4 ^ _38235__part5/GCLK (ICGx6p67DC_ASAP7_75t_SL)
    ...
    57.6  245.1 ^ _38230__part4/GCLK (ICGx8DC_ASAP7_75t_SL)

The clock skew of r03 turns straight into hold demand, and the 10 ps
margin of the repair is not enough for it once the wires are extracted.

Sign-off could not read the first final netlist::

    ERROR: Cannot add cell `\macro_clock_0' because a signal with the same
    name was already created

The clock stage named each added buffer and its net alike. It now names
the net ``clknet_`` and the buffer's name. For this sign-off run the 32
nets were renamed on the routed database by a one-off script and the SPEF
extracted again, since the corrected stage had not yet been run through.

4 Sign-off
==========

The whole sign-off ran in 20 minutes and did not sign off::

    SIGNOFF FAIL sfrm (not signed off): 7 passed; failed: gatesim, equiv,
    crossings, placement, macros, grid, routing, antenna, power, drc, lvs,
    corners, parasitics, sdc, constrained, exceptions; open: rtl, structure,
    ir, slack, clocks, electrical, record

Each of the sixteen failed checks passed all of its own items and failed
only on its pending row, which must now be removed (for example
``fail pending/*: nothing fails under the pending row sfrm:drc: remove the
row``). DRC and LVS are clean in that sense. The open checks are below.

===========  =====================================================================
Check        Finding
===========  =====================================================================
slack        hold -7.0 ps in func and capture at FF (landing register to
             prefetch FIFO), -5.0 ps in shift at SS (desc_data[9]), output
             hold -11.0 ps on 110 of 147 tx_data outputs in shift at FF
clocks       22 controller B flops on the clk_tx port net with no tree, and
             clock-pin slew up to 97.9 ps at TT on 350 of 7,077 pins (limit 60)
electrical   slew up to 875 ps at SS on the enables of cloned gates (limit 320),
             and one output at 57.6 fF (limit 46.1), in every mode and corner
ir           drop 7.49% on VDD and 5.49% on VSS at the output FIFO macro, against
             3%, from the five and six M9 pin shapes
rtl          929 registers and 192 macro inputs differ from the RTL, while the
             final netlist equals the synthesized one (equiv)
structure    17 unread inputs (ahb_hburst, ahb_hprot and others)
record       no row in runs/signoff.csv yet
===========  =====================================================================

The figures of the run were setup slack +30.8 ps, hold slack -11.0 ps,
power 107.7 mW under the testbench's workload, and 307,980 um of signal
wire.

5 What failed or went unchecked
===============================

clk_core misses the insertion and skew limits, and hold misses by up to
11.7 ps on clk_core and scan_clk. The enables of the cloned gates were never
repaired, since the clock stage ran no electrical repair after the cloning.
The stage now runs it ahead of timing repair. The route stage's own
figures after detailed routing are those of global routing, since they are
taken before extraction. The finish stage's drop reports went to the log
only, and the stage now writes each rail's node voltages to a file. Its
drop of 2.17% is far below sign-off's, which feeds the grid from its pin
shapes alone.

A second build from synthesis, in a scratch folder, then ran the stage
with that repair (32,966 cells, 2 enable nets repaired with 4 buffers) and
routed to 0 violations (11,789, 1,478, ... 0). It stopped in the route
stage's reports, because ``flow/route.tcl`` was changed while that run was
reading it, and was not repeated. Its figures after routing are therefore
missing, and the finish stage as changed (node voltages written to files)
has not run.

Controller B's registers now hang on a buffer of their own from the
clk_tx port, as controller A's do. That change was checked on a placed tree
only (clk_tx 150-196 ps, controller B 55 ps), not on a routed layout.

The project's own checks passed on the final database: constraints (8 of
8), SLVT share (5.1% against 28%), the scan shift of all eight chains and
the reset simulation. The clock tree check failed on clk_core as above.

6 Second whole run, recorded
============================

The same layout was signed off again with ``signoff run signoff/sfrm.toml
-j 8 --record``, after the pending list had been cut to the checks that
failed and the unread AHB and reserved descriptor inputs had been listed
with their reasons. It wrote runs/signoff.csv and ended::

    SIGNOFF FAIL sfrm (not signed off): 23 passed; failed: record; open: rtl,
    ir, slack, clocks, electrical

The record check failed only on its own pending row, which has since been
removed, so the next whole run on this layout gives SIGNOFF OPEN. Its
figures are those of section 4: setup slack +30.8 ps, hold slack -11.0 ps,
IR drop 7.49% on VDD and 5.49% on VSS.
