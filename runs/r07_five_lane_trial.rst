.. ============================================================================
.. r07_five_lane_trial.rst    first layout at five lanes
.. ============================================================================

======================================
Run r07: First Layout at Five Lanes
======================================

1 What was run
==============

``make finish`` in the working build on commit "RTL at five lanes: line
rotator, per-group line registers, 80-symbol prefetch, one-hot packer
offset", with the flow of r06 unchanged. The sign-off command then ran on the
final database with every layout and timing check (``--only`` without the
function group, since two bench runs still placed their input pauses for four
lanes). The stage times are below.

=========  ========  =========
Stage      Time      Threads
=========  ========  =========
synth      50 s      one
floorplan  7 s       four
pdn        39 s      four
place      166 s     four
cts        226 s     four
route      1,997 s   eight
eco        983 s     eight
finish     262 s     four
=========  ========  =========

2 Size at four and five lanes
=============================

The counts of r06 (four lanes) and r07 (five lanes) at each stage are given
below. Cells are placed standard cells without taps and filler.

==========================  ===========  ===========  =========
Stage                       r06, L = 4   r07, L = 5   Growth
==========================  ===========  ===========  =========
synthesis                   24,012       31,574       +31%
placement                   24,507       32,084       +31%
clock tree and hold repair  30,469       39,362       +29%
routing and repair          30,917       39,951       +29%
final                       30,944       40,057       +29%
registers                   7,114        9,264        +30%
cell area, final            4,967 um2    6,596 um2    +33%
==========================  ===========  ===========  =========

The plan estimated about 28,000 synthesized cells. The difference is the
prefetch, which holds two full five-symbol windows and 1,920 FIFO registers,
and the second line register of the frame buffer. The core was derived again
from the scan-replaced netlist at 53%: 230.69 x 153.36 um (1.504), 53.14% at
the floorplan.

3 Timing and checks
===================

The figures of the sign-off command on the final database are given below.

==============================  ======================  ==========================
Check                           r07                     Limit
==============================  ======================  ==========================
setup, clk_core, SS             +18.9 ps                at least 0
hold, every mode, FF            +5.1 ps                 at least 0
slew                            15 pins over, 365 ps    320 ps
IR drop                         2.22%                   3%
power, workload                 109.0 mW                none
routing, DRC, LVS               clean                   clean
==============================  ======================  ==========================

At the tree the worst clk_core path ran from ``sym_tvalid`` through the store
enable into the ingress allocation counter, seven OR3 levels of its carry
chain after 400 ps of input delay (+8.0 ps). The stall-to-window path of
finding L3 had +459 ps at placement, against +23 ps at four lanes.

The slew misses are the test enables of clock gate copies, on one scan enable
net that runs 80 um on M2 and M3. Its far pins read 166 ps on placement
estimates, 275 ps on global routes and 392 ps after extraction, so no stage
repaired them.

4 Placement
===========

The unit locations report gives the median register position of each unit
(x from the west edge of the core, in um): ingress 69, descriptor queue 128,
prefetch 95, packer 158, scheduler 163, scrambler 185, hop plan 203, output
FIFO write side 218, output stage 228. The ingress sits in the west half of the
middle band and the output stage at the east edge, next to the FIFO macros,
and the packer lies between the frame buffer's channels east of the prefetch.

5 Changes that followed
=======================

* The next allocation line is held in its own register, so ``sym_tvalid``
  only selects it. Placed slack at SS went from +11.8 ps to +64.5 ps.
* The route stage runs ``repair_design`` on the global routes in each repair
  round with a 40% slew margin. On the r07 tree it buffered 185 nets with
  345 buffers and took the worst test-enable pin from 275 ps to 153 ps on the
  global-route estimate.

6 Not run
=========

The bench, coverage, mutants, gate simulation, equivalence and RTL checks
were not part of this run. Hold at FF kept 5.1 ps, under the flow's 10 ps
repair margin, as in r06.
