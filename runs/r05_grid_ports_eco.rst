.. ============================================================================
.. r05_grid_ports_eco.rst    upper grid, port buffers and the ECO stage
.. ============================================================================

===================================================
Run r05: Upper Grid, Port Buffers and the ECO Stage
===================================================

1 What was run
==============

``make finish`` from the floorplan of r04, with the synthesis and clock
stage of r04 and three changes: M8 and M9 straps at a 10.8 um pitch with M5
straps of their own over each register file, a buffer at every port, and
the functional ports timed against scan_clk in the flow SDC. The new eco
stage ran between routing and finishing. ``signoff run signoff/sfrm.toml -j
8`` then read the final database and GDS. The RTL of the packer changed
while the sign-off ran, so its bench, coverage and mutants read the new
RTL, and its rtl check compared the old netlist with the new RTL. Its rtl
result is therefore not used here.

The stage times are below.

=========  ========  =========================================
Stage      Time      Threads
=========  ========  =========================================
pdn        36 s      four
place      111 s     four
cts        202 s     four
route      1,741 s   eight
eco        945 s     eight, extraction in a session of its own
finish     189 s     four
=========  ========  =========================================

2 Diagnosis
===========

The IR check of r04 fed the grid from its five VDD and six VSS M9 pin
shapes, the last of them 40 um short of the east edge. The drop rose
steadily from west to east::

    ir  drop/VDD  fail  7.4887 % (at most 3), 47.2 mV at
        u_cdc_out.u_fifo_lo.u_macro (203.062, 61.44)

A strap collecting a current density j over a half-span L drops j r L^2 / 2.
With M8 and M9 at 43.2 um, M7 and M8 had half-spans of 21.6 um and dropped
about 20 mV and 14 mV, which is the whole budget before any lower layer.
At 10.8 um both fall below 1.5 mV (section 4.2 of the Implementation Plan),
and M9 pins now reach the east strip. The register files then stood out at
16 mV, because the core's M5 straps cross each 8.4 um macro only once or
twice and the current ran along its 0.096 um M4 stripes. Their own M5
straps at 1.35 um brought the drop down. The sign-off IR script was run on
the placed database of each variant with the r04 workload power before the
grid was changed.

=============================  ==========  ==========
Grid                           VDD         VSS
=============================  ==========  ==========
r04 grid, placed               7.14%       5.27%
M8, M9 at 10.8 um, placed      2.59%       2.74%
and register file straps       1.42%       1.59%
r05, routed, sign-off          1.58%       1.63%
=============================  ==========  ==========

Sign-off's electrical check of r04 also found 43 inputs that met logic
with no buffer, which buffer_ports now supplies (188 input and 147 output
buffers). The shift-mode hold misses of r04 were paths that only shift
mode times, from the functional ports against scan_clk, so the flow never
saw them. The flow SDC now times those ports against scan_clk as well.

The first eco run, on the r04 database, crashed in detailed routing after
3,698 reports of the form::

    Error: checkConnectivity break, net _00013_

Extraction drops the router's patches from the wires in memory, and the
router then found opens on nets it had not been asked to touch. Extraction
now runs in a session of its own that writes ``route.spef``, and the eco
session reads the database untouched.

3 Result
========

The eco stage found 11 slew violations and 62 hold endpoints on the
extracted wires, inserted 21 buffers and 60 hold buffers, and rerouted 152
nets with no router violation. Sign-off gave the figures below, against
r04.

=========================  =============================  =============================
Figure                     r04                            r05
=========================  =============================  =============================
setup, clk_core SS         +30.8 ps                       +16.7 ps
hold, worst                -11.0 ps (output, shift FF)    +4.9 ps (FF)
electrical                 140 slew and 1 capacitance     0, worst 310 ps on an enable
port buffers               43 ports without               0
static IR drop             7.49% VDD, 5.49% VSS           1.58% VDD, 1.63% VSS
clock-pin slew, TT         97.9 ps, 350 pins over 60      90.7 ps, 390 pins over 60
controller B registers     on the port net                behind a buffer
DRC, LVS                   clean                          clean
cells                      34,101                         32,119
=========================  =============================  =============================

The run ended::

    SIGNOFF FAIL sfrm (not signed off): 23 passed; failed: ir, slack,
    electrical, record; open: rtl, clocks

ir, slack and electrical failed only on their pending rows, which must
now be removed, and record on the cell area, which moved 2.7% from its
recorded value.

4 What failed or went unchecked
===============================

Clock-pin slew at the typical corner is still over 60 ps on 390 pins, at
the registers of large cloned gates. The clock tree check on the extracted
layout gave clk_core 262 to 381 ps with 119 ps of skew in func and capture,
and 268 to 387 ps in shift, against 350 and 80. clk_tx (141 to 189 ps, 47
ps) and hclk (107 to 108 ps) pass. The port skew of clk_core came out at 45.0 ps
against 50 ps, close to its limit. The worst enable slew, 310 ps against
320 ps, passes with little to spare.
