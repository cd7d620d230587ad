.. ============================================================================
.. r02_prefetch_registers.rst    placement after the prefetch correction
.. ============================================================================

=====================================================
Run r02: Placement with the Corrected Prefetch FIFO
=====================================================

1 What was run
==============

``make ci-flow`` on the RTL of the commit "Prefetch FIFO held in packed
registers", with four threads pinned. It ran synthesis (31 s), the floorplan
(12 s), the power grid (49 s), placement (153 s), and the constraint,
floorplan, SLVT and clock tree estimate checks. ``signoff run --early`` then
read the placed database, and the mutant check read the RTL as Yosys reads
it.

2 Result
========

The results are below.

==============================  ==========================  =======================
Figure                          Value                       Target
==============================  ==========================  =======================
placed cells (no taps)          23,652                      about 48,000 at the end
cell area                       4,211.8 um2
scan flops                      6,992 in 8 chains           every functional flop
flops left out of the chains    74                          controller state, first synchronizer stages
core                            221.24 x 146.88 um          1.5:1
utilization at the floorplan    53.21%                      53%
SLVT share                      4.5%                        at most 28%
clk_core WNS                    +37.7 ps                    at least -50 ps at placement
clk_tx WNS                      +647.3 ps                   at least -83 ps
hclk WNS                        +992.2 ps                   at least -200 ps
scan_clk WNS                    +3,927.4 ps
worst hold, before repair       -7.7 ps (scan_clk)
==============================  ==========================  =======================

The worst clk_core path runs from ``sym_tvalid`` through the ingress
allocation counter, with 400 ps of input delay and ten gates::

    400.0  400.0 ^ input external delay
     11.0  411.0 ^ sym_tvalid (in)
     ...
     29.6  908.8 v _23757_/Y (AND3x1_ASAP7_75t_R)
      0.1  908.9 v u_framer.u_ingress.alloc_q[9]/D (SDFHx1_ASAP7_75t_L)
           946.6   data required time
            37.7   slack (MET)

The estimated clock tree (a trial tree built and thrown away) gave these
figures.

========  =========  ============  ===========  ==========
Mode      Clock      Insertion     Skew         Limit
========  =========  ============  ===========  ==========
func      clk_core   376-493 ps    117 ps       350 / 80
func      clk_tx     248-265 ps    17 ps        350 / 80
func      hclk       124-127 ps    2 ps         350 / 80
shift     scan_clk   up to 525 ps  117 ps       350 / 80
========  =========  ============  ===========  ==========

3 Diagnosis
===========

Timing at placement meets the 5% criterion on every clock. The clock figures
do not: the stock tree builder hangs two-level subtrees under each of the 123
clock gates and pads the other branches with delay buffers, and the latest
sinks are the frame buffer macros at the row ends. The architecture's budget
assumes a buffered trunk from the port to controller A at the core's centre
and a tree fanned out from there, which the flow does not build yet.

The placed logic fills about half of the middle band, east of centre, and the
pin channels between macro pairs are left empty for the hold buffers at the
macro inputs.

4 What follows
==============

The clock tree stage will place controller A at the core's centre, drive it
from a buffered trunk on M5 to M7, hang the macro clock pins on the register
tree after tree synthesis, and balance the gated branches. The insertion and
skew figures are held to their limits from that stage on.

5 Lane count
============

Only ``LANES`` = 4 was synthesized. The cell counts above are well under the
planned 48,000, because synthesis maps the units into about 23,500 cells, not
the 31,000 of the plan. The frame buffer's 16-symbol line and the prefetch
FIFO assume that 16 / LANES is a whole number, so 3 and 5 lanes need a lane
rotator at the buffer's input and output, which the RTL does not have. The
lane count stays at 4, which gives the specified 2.4 Gbaud carrier.
