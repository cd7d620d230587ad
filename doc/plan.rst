.. ============================================================================
.. plan.rst    floorplan, clocking, power and scan plan
.. ============================================================================

===========================================
sfrm Superframe Framer: Implementation Plan
===========================================

1 Design
========

sfrm is implemented flat as one level, top module ``sfrm``, with five lanes.
Its function and ports are those of the Specification. Symbols flow from west
to east. The west port and the descriptor queue sit at the west pins, the
frame buffer macros lie in two rows along the north and south edges, the
packer sits at the centre between them, and the scrambler and the write side
of the output FIFO lie east of it. The output domain forms a small island at
the east edge. The AHB slave sits in the north-east part of the core.

The block holds 20 macros of the ASAP7 platform, listed below. Their Liberty
is typical only. They carry a 10% derate, and timing figures through them are
estimates.

===========  ======================  ==============  ===========  ===============================
Instances    Cell                    Size (um)       Clock        Use
===========  ======================  ==============  ===========  ===============================
FB0-FB15     ``fakeram_256x64``      16.72 x 42.00   clk_core     frame buffer, two symbols a word
HP0, HP1     ``fakeram_256x64``      16.72 x 42.00   clk_core     plan pages, one dwell a word
CDC0, CDC1   ``fakeregfile_64x64``   8.36 x 28.00    both         output FIFO, one beat an entry
===========  ======================  ==============  ===========  ===============================

All macro pins lie on one long edge, on M4, with the clock and control pins
at one end of it. The macros obstruct M1 to M4, and M5 to M7 route over them.
Each macro input needs about 50 ps of hold at each corner, which takes about
five delay buffers beside the pin. The 1,616 macro inputs therefore add about
8,000 cells in placement.

1.1 Lane count and size
-----------------------

The requirements accept 3 to 6 lanes and leave the count to the first
synthesis, which should come nearest the planned 48,000 placed cells. At four
lanes the first complete layout (run r06) held 24,012 synthesized and 30,944
placed cells. Five lanes is the largest count whose beat still fits the
128-bit output FIFO entry (120 data bits, 5 keep bits and the two dwell
markers), so the block is built with five. The cell counts of both at each
stage are given below.

==========================  ===========  ===========  ==================
Stage                       Four lanes   Five lanes   Source
==========================  ===========  ===========  ==================
synthesis                   24,012       31,574       r06, r07
placement                   24,507       32,084       r06, r07
clock tree and hold repair  30,469       39,362       r06, r07
routing                     30,917       40,891       r06, r11   
final layout                30,944       41,629       r06, r11   
==========================  ===========  ===========  ==================

The planned size is therefore corrected from 48,000 to the five-lane final
figure, about 41,600 placed cells (run r11). The design is neither padded nor
cut to reach the earlier figure.
Six lanes would need a 150-bit entry and is excluded, and the count of 48,000
was an estimate made before any unit was written (section 6).

2 Floorplan
===========

2.1 Outline
-----------

The core is a rectangle of aspect 1.5:1, long side west to east, sized for
53% utilization by the scan-replaced standard cells and the macros. With
A_cells the standard-cell area after scan replacement and A_macro the macro
area, the core area is A_core = (A_cells + A_macro) / 0.53, its width is
W = sqrt(1.5 A_core) and its height H = W / 1.5. W is rounded to the 0.054 um
site and H to the 0.27 um row.

The derivation is given below, with A_cells from the first five-lane
synthesis (run r07). The floorplan script computes the same figures from the
netlist that it reads.

=================================  ==============================  ============
Quantity                           Derivation                      Value
=================================  ==============================  ============
A_macro                            18 x 702.24 + 2 x 234.08        13,108 um2
A_cells                            synthesis, scan-replaced        5,691 um2
A_core                             (A_cells + A_macro) / 0.53      35,470 um2
W                                  sqrt(1.5 A_core), on sites      230.69 um
H                                  W / 1.5, on rows (568)          153.36 um
macro share of the core            A_macro / A_core                37%
middle band height                 H - 2 x 42.00                   69.36 um
=================================  ==============================  ============

2.2 Macro rows and channels
---------------------------

The north row holds FB0 to FB7 (group A) flush with the north edge, as four
pairs whose pin edges face each other across a channel, and then HP0 with a
channel of its own. The south row holds FB8 to FB15 (group B) and HP1,
mirrored about the horizontal centre line. The rows are flipped so that the
clock, chip enable and address pins of each macro lie at the end nearest the
middle band. Back-to-back macros abut, since their back edges carry no pins.

The orientations are given below. In R0 the pins lie on the west edge, with
the control pins at the top.

==============================  ===========  ===========  ==========================
Macro                           North row    South row    Pins face
==============================  ===========  ===========  ==========================
west macro of a pair            R180         MY           east, into the channel
east macro of a pair            MX           R0           west, into the channel
HP0, HP1                        R180         MY           east, into their channel
==============================  ===========  ===========  ==========================

A channel is 14 um wide. It must carry the 278 signal pins of two macros
along its length to the middle band, and it offers 388 M3, 291 M5 and 218 M7
tracks across that width, about three times the demand. After a 2 um halo on
each side it keeps 10 um of rows, 420 um2 along a macro. The two macros' hold
buffers (2 x 74 x 5 at 0.073 um2) and their read and write registers (about
276 at 0.365 um2) need about 155 um2 there, a density of 37% (estimate).

A row is 4 x (2 x 16.72 + 14) + (16.72 + 14) = 220.48 um long, which leaves
10 um of the 230.69 um width east of HP0's channel. The rows therefore fit at
53% only while A_cells is at least 0.53 x 220.48^2 / 1.5 - A_macro, about
4,070 um2. Below that, W is set by the rows and the utilization falls below
53%.

2.3 Regions
-----------

The regions of the core are given below.

==============================  ===========================================================
Region                          Contents
==============================  ===========================================================
north row                       FB0 to FB7 in four pairs, HP0
south row                       FB8 to FB15 in four pairs, HP1
macro channels                  hold buffers next to the pins, frame buffer read and write
                                registers at the inner end of each channel
middle band, west               ingress and descriptor queue at the west pins
middle band, centre             frame buffer control, prefetch, packer, scheduler
middle band, east               header generators, code jump, scrambler, hop plan,
                                output FIFO write side
middle band, north-east         AHB slave and hclk test multiplexer, under the AHB pins
east strip                      CDC0 below CDC1 at mid-height, pins facing east, and the
                                output island between them and the east edge
==============================  ===========================================================

CDC0 is placed in MY and CDC1 above it in R180, so that the clock and enable
pins of both meet at mid-height, next to controller B. The stack is 56 um
high and leaves 6.5 um of the middle band free above and below it. The output
island is 14 um wide, like a macro channel, and holds the read side, the
output stage and the write registers in front of the FIFO pins.

2.4 Pins
--------

Pins follow the edges of the Specification, section 2.1. Pins on the west and
east edges use M4, and pins on the north and south edges use M5 and M7. The
pin groups are given below.

==========  =====  ==============================================  ============
Edge        Pins   Span                                            Pitch
==========  =====  ==============================================  ============
West        159    middle band, 46 to 111 um from the south edge   about 0.4 um
East        130    49 to 91 um from the south edge                 about 0.3 um
North       100    east half, over FB5 to FB7 and HP0              about 0.6 um
South       20     ``scan_clk`` at the centre, test pins east      about 2 um
==========  =====  ==============================================  ============

The AHB pins are reached over the north row on M5 and M7, about 42 um of wire
into the middle band. The supply pins are the M9 straps of section 4.1.

2.5 Keep-outs and taps
----------------------

Each macro carries a 2 um halo in which no cell or row is placed. Each
channel carries a partial placement blockage that holds its density at 50%,
to keep the placer from filling it with unrelated logic. Tap cells are placed
every 25 um in each row, which meets the 30 um rule with margin, with end caps
at the rows beside the macros. Signals route on M1 to M7, and M8 and M9 carry
supply only.

2.6 Spare cells
---------------

The block carries clusters of spare cells, so that a later change of
function can be made in the metal layers alone. Every cluster holds the
cells below. The library has no 2:1 multiplexer, so an AO22 stands in for
one, with its select taken through one of the cluster's inverters. The
cells are of the flavours that the design's registers and logic use, and
none is an SLVT cell.

==========  =======================  =====  ==========================================
Kind        Cell                     Count  Use in a change
==========  =======================  =====  ==========================================
flop        ``SDFHx1_ASAP7_75t_L``   2      register, the design's scan register
nand        ``NAND2x1_ASAP7_75t_R``  1      two-input NAND
nor         ``NOR2x1_ASAP7_75t_R``   1      two-input NOR, or an inverter with one
                                            input left on the tie
inv         ``INVx1_ASAP7_75t_R``    2      inverter, or a constant one as it stands
aoi         ``AOI22x1_ASAP7_75t_R``  1      AND-OR-invert
oai         ``OAI22x1_ASAP7_75t_R``  1      OR-AND-invert
mux         ``AO22x1_ASAP7_75t_R``   1      2:1 multiplexer with an inverter
buf         ``BUFx2_ASAP7_75t_R``    1      buffer
tie         ``TIELOx1_ASAP7_75t_L``  1      holds every input of the cluster low
==========  =======================  =====  ==========================================

Each cluster adds 10 spare cells and a tie, about 1.5 um2 of cell area.
Every input of a
spare cell is on its cluster's tie, and every output is left open. The
flops have their clock, data, scan input and scan enable tied low, so they
are on no clock net and in no scan chain.

The clusters are placed after the timing-driven global placement and before
the port buffers, the electrical repair and legalization. Their sites come
from the placed design. The cell centres, the macro signal pins and the
ports are taken as points, each moved out of the macro halos to where
legalization will put its cell. Every free place of the core outside the
macro halos is a point too, on a 2 um grid, since the tree and route
stages put buffers where the global placement left no cell (run r16). A
site lies on a 3 um grid at least 1.5 um
outside the halos, and covers the points within 18.5 um of it. A first
cover takes each time the site that covers most of the points left, and
1,000 rounds of a search with a fixed seed then take out three neighbouring
clusters at a time and cover their points again wherever that needs no more
clusters. The pin channels take about two clusters each, one deep in the
channel beside the macro pins and one at its inner end, and the middle band
takes the rest. The cells of a cluster are set down in three rows at its
site and legalized with the rest of the design, which keeps each within
1.6 um of the cluster's centre.

Every logic cell must lie within 20 um of a cluster centre. The distance is
Euclidean, from the centre of the cell to the mean of the centres of the
cluster's cells. The 1.5 um between the planned and the required distance
is kept for legalization. The figures of both covers on the same placement
are given below.

==============================  ===========  ===============  =====================
Cover                           Clusters     Spares and ties  Farthest logic cell
==============================  ===========  ===============  =====================
placed logic only (run r16)     39           390 and 39       17.90 um placed,
                                                              25.51 um final
placed logic and free places    45           450 and 45       17.68 um placed,
                                                              17.69 um for r16's
                                                              final cells
==============================  ===========  ===============  =====================

The second cover holds 1.4% of the cells at placement and about 1.3% of
those of the final layout.

The cells are named ``spare_cNN_KIND_N`` and the tie nets
``spare_cNN_low``, with the clusters numbered from south to north in bands
of 20 um and from west to east within a band. The pattern ``spare_*`` names
all of them, in a frozen table's exceptions too. Every spare cell, tie and
tie net is dont_touch, so the electrical and timing repairs, the clock tree
stage and the routing and ECO stages keep them as they are. They remain
PLACED, and legalization may move them.

A metal-only change takes its new gates from the cluster nearest the logic
that it changes, and from the next cluster where that one runs short. For
each spare taken, dont_touch is lifted from the cell and from its tie net,
the inputs are cut from the tie and joined to the new nets, and the output
is joined to its loads. The cells keep their places, and only the changed
nets are routed again, so the base layers stay as they are. A spare flop
joins the leaf clock driver of its domain nearest its cluster (section 3.1),
which adds one sink to that leaf. Where the change needs the
flop in scan, its scan enable goes to ``scan_en`` and it is stitched into
its domain's chain beside its nearest chained register, and the chain's
recorded length and inversion are updated for the shift simulation.

3 Clocking
==========

3.1 Structure
-------------

Insertion is measured from each clock port, through its controller, to all
registers and macro clock pins, in each of the three modes. The external driver
lies outside the block and is not counted. The limits are 350 ps of insertion
and 80 ps of skew in each domain.

Controller A is placed at the centre of the core and fed from the mid-west
``clk_core`` port by a buffered trunk. The clk_core tree fans out from A, so
that sinks east and west of it are balanced, and ``scan_clk`` enters at the
centre of the south edge, 77 um below A. Controller B sits beside the
``clk_tx`` port at mid-height of the east edge, and the hclk test multiplexer
sits in the middle band under the ``hclk`` pin. Clock nets are routed on M4
to M7, and their parasitics are estimated on M5 until the layout is routed.
The flow creates no routing rule of its own. The tree builder gives the
root net of each of its three trees and the net behind the first buffer a
rule of double spacing at the default width, six nets in all. The tree uses
SLVT buffers, and both controllers are SLVT cells.

Below each controller every register hangs on a leaf driver placed at the
centre of a group of at most 20 registers within 25 um. The leaf driver is
the register's own clock gate, a copy of that gate for a larger group, or a
leaf buffer for ungated registers. Each macro clock pin gets a buffer 3 um
from the pin. The tree builder joins all leaf drivers to the controller's
output, so that every register path crosses the same number of stages, and
each register leaf driver is resized in steps towards the median arrival of
its clock. The macro buffers are then moved one level up the built tree and
aimed ahead of the registers, as section 3.5 derives.

3.2 clk_core insertion budget
-----------------------------

The farthest clk_core sinks lie near the west edge, about 115 um west of A and
35 um off its row. The longest path is therefore 115 um of trunk and about
150 um of tree, 265 um in all. The budget below is for that path at the slow
corner with the late derate, at 0.75 ps/um for a buffered trunk.

=====================================  ===============================  ========
Segment                                Derivation                       Budget
=====================================  ===============================  ========
port to controller A                   115 um x 0.75 ps/um              90 ps
controller multiplexer and gate        two SLVT cells                   45 ps
tree from A                            150 um x 0.75 ps/um              115 ps
functional clock gate                  one cell                         35 ps
leaf level                             one buffer and its load          40 ps
margin                                 350 ps less the above            25 ps
=====================================  ===============================  ========

Flipping the north row moves its macro clock pins from about 76 um to 35 um
off A's row. Unflipped, the clock pin of FB0 would be the farthest sink, at
about 174 um of tree, and the flip shortens the longest path by about 25 um.

3.3 Other clocks and modes
--------------------------

The other paths are estimated in the same way below. They are estimates until
the insertion script measures them at placement and on the routed layout.

==========================  ===============================================  ==========
Clock, mode                 Path                                             Estimate
==========================  ===============================================  ==========
clk_tx, func and capture    10 um to B, B, 40 um tree, gate, leaf            160 ps
hclk, func                  45 um over the north row, multiplexer, 60 um     175 ps
                            tree, gate, leaf
scan_clk to clk_core sinks  77 um to A, A, 150 um tree, gate, leaf           290 ps
scan_clk to clk_tx sinks    185 um to B, B, 40 um tree, gate, leaf           290 ps
scan_clk to hclk sinks      180 um to the multiplexer, multiplexer, 60 um    275 ps
                            tree, gate, leaf
==========================  ===============================================  ==========

In capture mode clk_core and clk_tx reach their registers through A and B as
in func, and scan_clk reaches the hclk domain as in shift.

3.4 Skew
--------

Each domain's tree is balanced from its controller to 80 ps or less by
the equal stage count and the resizing of the leaf drivers. Skew
between domains is not constrained, because each crossing has a bounded
delay that ignores clock latency and no shift path crosses a domain. The
macro clock pins run ahead of the registers by a scheduled offset
(section 3.5). The 80 ps limit applies over every sink of a domain, macro
clock pins included.

3.5 Macro inputs and hold
-------------------------

Up to release 1.1 the macro clock pins were balanced with the registers that
drive them. The macros then asked more hold than a register gives, and the
repair built chains of about four buffers ahead of most data inputs
(Run r14, section 2: 8,149 hold cells in 1.1, of which 3,036 at macro inputs
and 4,216 at scan inputs). The figures that the offset rests on are given
below, at the fast corner for hold and the slow corner for setup, from the
Liberty views and run r14.

==========================================  ==============  ==============
Figure                                      FF              SS
==========================================  ==============  ==============
macro hold, Liberty (typical view only)     50 ps           50 ps
macro setup, Liberty with the 10% derate    55 ps           55 ps
hold uncertainty and repair margin          10 + 10 ps      10 + 10 ps
register clock-to-output, median            32 ps           61 to 70 ps
macro clock-to-output with the derate       196 ps          240 ps
==========================================  ==============  ==============

A frame buffer data input, launched on the same clock arrival as its macro,
receives its data 60 ps after the clock edge (32 ps clock-to-output and an
inverter with its wire) and needs 83 ps (50 ps hold, 10 ps uncertainty,
10 ps margin and 13 ps of capture-clock lag after pessimism removal), so it
is about 20 ps short at FF. Every macro input is registered beside its
macro, so the write and read paths have room at SS. On the trial tree of
run r15 the worst write path has +490 ps and the worst read path +659 ps.

Each macro clock buffer therefore takes its input one level above the
builder's last tree level, about 40 ps earlier at SS, and the leaf balance
aims it 30 ps (SS) ahead of the median arrival of the registers of its
clock instead of at that median, but never ahead of the earliest register
leaf of that clock, so the offset never widens the domain's spread. The offset at FF is about 0.7 of the SS
figure, about 20 ps, which covers the deficit of a typical data input.
Inputs that stay short get one HB delay cell, which the hold repair alone
may use (HB4xp67 gives about 40 ps at FF and 85 ps at SS in 0.102 um2,
where a BUFx2 gives 15 ps in 0.073 um2). The setup repair never sees these
cells.

The offset must fit in the skew limit, which counts the macro clock pins
with the registers. The offset is never taken from the register arrivals,
so the insertion limit is unaffected, and the tree stage stops when a
domain's leaves and macro pins spread over more than 80 ps on its
placement estimate. Run r15 gives the measured spread.

The offset is the same in every mode, because the macros and their launch
registers hang on the same tree below the controller, and scan_clk reaches
that tree through the controller's multiplexer. The controllers' pulses are
not changed.

3.6 Scan chain order on the tree
--------------------------------

A scan shift from one register to the next meets hold only when both
registers see nearly the same clock. Registers on the same leaf driver share
their whole clock path, so pessimism removal leaves only the leaf wire, and
the register's clock-to-output (about 32 ps at FF) stays ahead of the scan
input's hold time (below zero in the Liberty view) and the 10 ps
uncertainty. Between different leaf drivers the
shift also sees their skew and the 5% variation on both paths below the
common point, and one in three such shifts needed a hold cell in 1.1. After
the tree is built, each chain is therefore reordered to run through one leaf
driver's registers after another. Each leaf's registers keep their
stitched order, and from the end of one leaf the chain goes on to the leaf
whose first or last register is nearest. A chain keeps its registers, its
first register and its length, so its inversion does not change. Run r15
compares this order with others on the same tree. The placement stage writes the stitched order
and the tree stage the reordered one, which every later stage keeps and
the hand-off views carry. The scan shift simulation walks the chains of the
database from each ``scan_in`` port and fails when they differ from the
order file.

4 Power
=======

4.1 Grid
--------

The grid has the layers below. Each pair of adjacent strap layers crosses and
can be joined by vias, and the via arrays between M6 and the layers
above use a cut pitch that the DRC deck accepts. Every strap layer carries
one VDD and one VSS strap side by side at each pitch.

=======  ==========  ========  ========  ======================================
Layer    Direction   Width     Pitch     Use
=======  ==========  ========  ========  ======================================
M1, M2   horizontal  0.018 um  0.27 um   rails along the cell rows
M4       horizontal  0.096 um  1.536 um  supply stripes inside the macros
M5       vertical    0.120 um  5.40 um   straps across the rails and stripes
M5       vertical    0.120 um  1.35 um   straps over each register file
M6       horizontal  0.288 um  5.40 um   straps
M7       vertical    0.544 um  21.6 um   straps, which leave tracks for signals
M8       horizontal  1.600 um  10.8 um   straps
M9       vertical    1.600 um  10.8 um   straps, the block's supply pins
=======  ==========  ========  ========  ======================================

4.2 IR budget
-------------

Static IR drop is limited to 3% per rail at the slow corner (0.63 V), which
is 18.9 mV on VDD and 18.9 mV on VSS, measured from the M9 pins. The macro
power is 2.0 mW for each ``fakeram_256x64`` and 1.0 mW for each
``fakeregfile_64x64``, 38 mW in all, and the workload adds about 70 mW of
logic, so each rail carries about 170 mA.

Current enters at the M9 straps and runs along each lower strap to the
nearest crossing strap above it. A strap of unit resistance r that collects a
current density j per um over a half-span L drops j r L^2 / 2. The logic
draws about 5.5 uA/um2 at the slow corner, and the spans are chosen from that
figure as follows.

=======  ============  ===========  =========  =========
Layer    r (ohm/um)    j (uA/um)    L (um)     Drop
=======  ============  ===========  =========  =========
M6       1.32          30           10.8       2.3 mV
M7       0.74          119          5.4        1.3 mV
M8       0.25          60           5.4        0.2 mV
=======  ============  ===========  =========  =========

With M8 and M9 at a 43.2 um pitch the same sum reached 34 mV, and the east
strip, beyond the last M9 strap, reached 47 mV (run r04). The register files
are only 8.4 um wide, so the core's M5 straps cross them once or twice and
their current would run along the 0.096 um M4 stripes. Their own M5 straps
at 1.35 um bring a via to every stripe within 0.7 um.

5 Scan
======

All functional registers are scan registers, and the clock gates take
``scan_en`` on their test enable. The eight chains are each in one domain and
are stitched by location after global placement, with ``scan_in`` and
``scan_out`` on the south edge. The ASAP7 scan register has only an inverting
output, and each chain records its inversion for the shift simulation.
Controller state, the first stage of each synchronizer and the macros are not
in the chains.

The chains are given below. The register counts wait on synthesis, and the
lengths follow from them.

===========  ======  ===================  =================
Domain       Chains  Length               Estimate
===========  ======  ===================  =================
clk_core     6       ceil(N_core / 6)     576
clk_tx       1       N_tx                 250
hclk         1       N_hclk               150
===========  ======  ===================  =================

The estimate takes 3,856 registers, the lower bound used in finding R13 of
the Design Review, with about 250 in the output domain and 150 in the AHB
slave. One load of the longest chain then takes 576 shift cycles, 5.8 us at
100 MHz.

The ``scan_in`` ports count their delay from the register nearest the mean
scan_clk arrival, as every port does, and the constraints pick that register
from the clock arrivals that the timer has when they are read. The ECO and
finishing stages therefore read them after the extracted wires. Read
before, they took a reference 7.6 ps later at FF than sign-off's, and a
chain's first input read 15.0 ps of hold in the flow and 7.6 ps at
sign-off (run r18, section 1). Sign-off also times each corner alone and
picks the register at the corner at hand, while the flow loads the slow
and fast corners together, so the flow takes scan_clk's reference at the
fast corner alone, where the scan inputs' hold binds. Their setup has over
3 ns to spare at SS.

6 Figures from runs
===================

The figures below are estimates and the measured values of the run that
gave them, from the run table.

=============================  ============================================  ================  ========
Figure                         Formula or source                             Estimate          Measured
=============================  ============================================  ================  ========
A_cells                        synthesis area + 0.0729 um2 per register      5,500 um2         5,701 um2, r11
W x H                          section 2.1                                   230.69 x 153.36   230.74 x 153.36, r11
cells placed                   synthesis + macro hold + scan hold + tree     41,600 (1.1)      41,629, r11
                               + repair
SLVT share of cells            final layout, limit 28%                       below 28%         5.0%, r11
N_core, N_tx, N_hclk           synthesis, registers by domain                3,456, 250, 150   8,558, 564, 92, r11
longest chain                  ceil(N_core / 6)                              576               1,427, r11
power, workload                sustained workload on the final netlist       about 108 mW      109.0 mW, r11
strap drop, M6 to M8           section 4.2                                   3.8 mV            not measured
static IR drop                 sign-off IR check, limit 3%                   below 3%          2.20%, r11
clk_core insertion             insertion script, limit 350 ps                325 ps            314 ps, r11
skew per domain                insertion script, limit 80 ps                 below 80 ps       73.2 ps, r11
=============================  ============================================  ================  ========

7 Engineering changes
=====================

A change of function after release 1.3 is made as an ECO on the routed
database of 1.3, in the way that release 1.1 was made on that of 1.0. The
RTL, constraints and flow scripts of 1.3 stay as they are, so its database
is always rebuilt and signed off first.

7.1 Inputs
----------

Each ECO has a name and a folder of that name under ``eco/``. The folder
holds the RTL change as a patch, an optional patch of the model and
testbench, and the settings of the ECO. The patches are applied to a copy
of the sources from which 1.3 was built. The settings are listed below
with the values that release 1.1 used.

============================  ===============================================  ========================
Setting                       Meaning                                          Release 1.1
============================  ===============================================  ========================
``eco_expected_new``          registers that the change adds                   2, bit 5 of IRQ_STATUS
                                                                               and IRQ_ENABLE
``eco_expected_changed``      registers whose next state changes               2
``eco_register_spare``        further registers found, at most                 4
``eco_cell_limit``            fan-in cells carried over, at most               80
``eco_siblings``              for each new register, the register whose        bit 4 of the same field
                              clock, scan enable and chain place it takes
``eco_displacement_limit``    distance of a new cell from its seed, at most    10 um
============================  ===============================================  ========================

7.2 Steps
---------

The ECO is built by ``make eco-layout ECO_NAME=NAME``. The patched RTL is
synthesized, and the new netlist is compared with that of 1.3 register by
register. A register counts as changed when its next-state function
differs, and the build stops when the registers found are not those
expected. The fan-in cones of these registers are copied into the final
database of 1.3, each new scan register enters the chain of its sibling,
and the gates that the change leaves without a load are removed. The new
cells are placed in free sites beside their fan-in with every cell of 1.3
locked. The changed nets are routed incrementally under the rules of the
route stage, and the layout is filled, extracted and timed in every mode at
both corners. A cell of 1.3 that moved stops the build.

In release 1.1 this gave 2 new and 2 changed registers, 46 cells added and
8 removed, and no cell moved or resized.

7.3 Sign-off
------------

Each ECO has a sign-off configuration of its own, which includes the locked
limits unchanged. Its frozen table holds the layout of the ECO to the final
database of 1.3 in the items below.

===============  ====================================================
Item             Unchanged from the final database of 1.3
===============  ====================================================
ports            every port of the block
pins             the shape of every pin
pin order        the edge and order of the pins
outline          die and core
placement        no cell of 1.3 moved or removed
clock tree       its cells, their places and the sinks of each net
===============  ====================================================

The except list of the table names, with a reason, the new registers, which
become sinks of existing clock leaf nets, and the gates of 1.3 that the
change removes. The goals of the ECO bound the cells added and removed and
the nets routed again, and allow no cell to move or change size.

A change that must keep the base layers uses the spare cells of section
2.6 instead of new cells, and its frozen table then also keeps the base
layers. The steps of section 7.2 place new cells, and the mapping onto
spares is not yet one of them.
