.. ============================================================================
.. integration.rst    integration notes for the chip
.. ============================================================================

=========================================
sfrm Superframe Framer: Integration Notes
=========================================

1 Design
========

The chip places sfrm eight times, once for each carrier chain of the
modulator. Each copy is a hard block with its own clock controllers, resets,
registers and AHB-Lite slave, and the copies share no logic. A copy takes
frames from its chain's mapper at the west edge, gives symbols to its chain's
pulse shaper at the east edge, answers on the fabric's AHB bus at the north
edge and takes the test pins at the south edge. The ports are listed in the
Specification, section 2.1, and their behaviour is given in the Interface.

The block has five lanes. ``sym_tdata`` and ``tx_data`` are 120 bits wide
and ``tx_keep`` is 5 bits wide, so a copy moves 5.0 Gsym/s at 1.0 GHz in the
core and emits 3.0 Gbaud at 600 MHz. Each copy decodes 16 address bits, so
the fabric gives each copy a 64 KB window and its own ``ahb_hsel``, and
collects eight ``ahb_irq`` lines.

The tables of sections 2 to 8 are printed from a build by
``scripts/views_tables.py`` (``make views-tables``), which reads the checked
views, the sign-off report and the clock tree report of one run. The
figures below are those of release 1.3, from the build of run r19, its
release run, whose views were written and read back in that build. The pin
map is that of 1.1, which 1.2 and 1.3 keep, and the tables of earlier
releases are in their release commits.

2 Placement and supply
======================

2.1 Outline
-----------

The outline is a rectangle with the long side west to east. It is given
below.

======================  ==========
Quantity                Value
======================  ==========
width, west to east     235.062 um
height, south to north  157.680 um
area                    37,065 um2
aspect                  1.491
======================  ==========

The block is placed in R0, the orientation in which it was signed off, and
its pins then face the mapper (west), the pulse shaper (east), the fabric
(north) and the test pins (south). The abstract obstructs M1 to M9 over the
whole outline, so no chip wiring passes over a copy. The chip keeps a
placement halo of 2 um around each copy, as the block does around its own
macros, so that the rows beside it end in end caps and the edge pins stay
reachable on their layers.

2.2 Pins
--------

The signal pins lie on the die edge. Pins on the west and east edges are on
M4, and pins on the north and south edges are on M5 and M7. The map below
gives each port's span along its edge, counted from the south-west corner.
At five lanes the block has 409 signal pins: 159 on the west edge, 130 on
the east edge, 100 on the north edge and 20 on the south edge.

=====  =================  ======  ====  =====  ==============
Edge   Port               Dir     Bits  Layer  Span (um)
=====  =================  ======  ====  =====  ==============
west   ``sym_tdata``      input   120   M4     46.2 to 59.7
west   ``desc_data``      input   32    M4     47.3 to 111.3
west   ``sym_tvalid``     input   1     M4     62.8 to 62.9
west   ``sym_tlast``      input   1     M4     62.9 to 63.0
west   ``sym_tready``     output  1     M4     63.1 to 63.1
west   ``desc_ready``     output  1     M4     69.9 to 70.0
west   ``desc_valid``     input   1     M4     70.0 to 70.1
west   ``rst_core_n``     input   1     M4     72.9 to 72.9
west   ``clk_core``       input   1     M4     92.1 to 92.1
north  ``ahb_haddr``      input   16    M5 M7  175.0 to 178.5
north  ``ahb_hsel``       input   1     M7     175.8 to 175.8
north  ``ahb_htrans``     input   2     M5 M7  175.9 to 232.4
north  ``ahb_hready``     input   1     M7     176.1 to 176.1
north  ``ahb_hreadyout``  output  1     M7     176.2 to 176.2
north  ``ahb_hwrite``     input   1     M7     177.0 to 177.0
north  ``ahb_hsize``      input   3     M5 M7  177.1 to 178.3
north  ``ahb_hrdata``     output  32    M5 M7  177.3 to 195.4
north  ``ahb_hresp``      output  1     M5     177.9 to 178.0
north  ``ahb_hwdata``     input   32    M5     182.4 to 189.5
north  ``ahb_irq``        output  1     M5     183.1 to 183.1
north  ``ahb_hresetn``    input   1     M5     185.1 to 185.2
north  ``hclk``           input   1     M7     221.1 to 221.2
north  ``ahb_hprot``      input   4     M5     232.5 to 232.8
north  ``ahb_hburst``     input   3     M5     232.8 to 233.1
east   ``tx_data``        output  120   M4     48.9 to 85.9
east   ``tx_keep``        output  5     M4     70.2 to 81.8
east   ``tx_dwell``       output  1     M4     72.0 to 72.1
east   ``rst_tx_n``       input   1     M4     73.5 to 73.5
east   ``hop_strobe``     input   1     M4     73.6 to 73.6
east   ``tx_valid``       output  1     M4     86.0 to 86.0
east   ``clk_tx``         input   1     M4     87.7 to 87.7
south  ``scan_out``       output  8     M5 M7  97.6 to 137.2
south  ``scan_in``        input   8     M5 M7  97.7 to 137.4
south  ``scan_en``        input   1     M5     97.9 to 97.9
south  ``scan_clk``       input   1     M5     117.5 to 117.5
south  ``test_mode``      input   1     M5     136.6 to 136.6
south  ``test_at_speed``  input   1     M5     136.7 to 136.7
=====  =================  ======  ====  =====  ==============

The exact position of every pin is in the abstract, and the views check
holds it equal to the GDS and the final database (section 8).

2.3 Supply pins
---------------

The supply pins are the block's vertical M9 straps, listed below in um. M8
carries the block's horizontal straps beneath them and is obstructed.

===  =====  ======  =====  =====  ==============  ==============
Net  Layer  Straps  Width  Pitch  x               y
===  =====  ======  =====  =====  ==============  ==============
VDD  M9     21      1.60   10.80  7.36 to 224.96  2.15 to 155.53
VSS  M9     21      1.60   10.80  5.36 to 222.96  2.15 to 155.53
===  =====  ======  =====  =====  ==============  ==============

The chip joins every strap of every copy to its grid, by V9 vias from the
Pad layer along the strap or by M9 wires into its ends, because the block's
drop is computed with each strap held at its rail.

2.4 IR budget
-------------

Static IR drops of the chip and the block add. The block's share of the
budget is its own limit, 3% per rail at the slow corner (18.9 mV at 0.63 V),
from its M9 pins to every cell and macro pin, computed with 2.0 mW for each
``fakeram_256x64``, 1.0 mW for each ``fakeregfile_64x64`` and the logic power
of the sustained workload. The chip holds its own drop, from the bumps to the
M9 pins of each copy, within its total budget less that 3%. The block's
measured drop in run r13 is given in section 7.

3 Clocks
========

3.1 Clock ports
---------------

The block takes four clocks, which are asynchronous to each other. They are
listed below with the uncertainty that the block was timed with. The hold
uncertainty is 10 ps on every clock.

==========  ==========  =====  ======================================  ===========
Clock       Frequency   Edge   Source on the chip                      Setup unc.
==========  ==========  =====  ======================================  ===========
clk_core    1.0 GHz     west   chip PLL                                30 ps
clk_tx      600 MHz     east   the chain's DAC clock divided by 16     50 ps
hclk        250 MHz     north  fabric                                  100 ps
scan_clk    100 MHz     south  test pin                                100 ps
==========  ==========  =====  ======================================  ===========

The uncertainties must cover each source's jitter. clk_tx is a divided
clock. The block's constraints define it at the ``clk_tx`` port, and the
chip's constraints define it as a clock generated from the DAC clock at the
divider output, so that the east port and the pulse shaper are timed
against the same divided clock.

3.2 Insertion delay
-------------------

The port budgets of section 4 count from the mean clock arrival at the
block's registers, so the chip balances the mapper's registers to the
clk_core figure and the pulse shaper's registers to the clk_tx figure below,
in the mode and corner at hand. The mean arrival is measured from the clock
edge at the chip side of the ``BUFx4_ASAP7_75t_R`` that drives each clock
port in the block's constraints, and is given below in ps.

========  =======  =====  =====  =====
Clock     Mode     SS     TT     FF
========  =======  =====  =====  =====
clk_core  func     250.8  197.8  170.8
clk_tx    func     149.8  114.4  96.1
hclk      func     136.6  105.8  89.5
scan_clk  shift    250.2  195.2  166.5
clk_core  capture  250.4  197.5  170.4
clk_tx    capture  149.4  114.1  95.7
scan_clk  capture  258.0  202.3  172.7
========  =======  =====  =====  =====

The spread of the insertion in each domain at the slow corner is given
below in ps, from the clock port itself, without the driver. The limits are
350 ps of insertion and 80 ps of skew in every domain and mode. In capture
mode scan_clk reaches the hclk domain only.

========  =======  ====================  =====  ==============  ====
Clock     Mode     Domain                Sinks  Insertion       Skew
========  =======  ====================  =====  ==============  ====
clk_core  func     clk_core              8595   243.2 to 288.8  45.6
clk_tx    func     clk_tx                576    149.3 to 171.7  22.3
hclk      func     hclk                  95     124.3 to 161.4  37.1
clk_core  func     clk_core, macro pins  20     243.2 to 256.9  13.7
clk_tx    func     clk_tx, macro pins    2      149.3 to 152.0  2.7
scan_clk  shift    clk_core              8595   244.5 to 290.1  45.6
scan_clk  shift    clk_tx                576    223.7 to 246.0  22.3
scan_clk  shift    hclk                  95     257.7 to 294.8  37.1
scan_clk  shift    clk_core, macro pins  20     244.5 to 258.2  13.7
scan_clk  shift    clk_tx, macro pins    2      223.7 to 226.4  2.7
clk_core  capture  clk_core              8595   243.2 to 288.8  45.6
clk_tx    capture  clk_tx                576    149.3 to 171.7  22.3
scan_clk  capture  hclk                  95     257.7 to 294.8  37.1
clk_core  capture  clk_core, macro pins  20     243.2 to 256.9  13.7
clk_tx    capture  clk_tx, macro pins    2      149.3 to 152.0  2.7
========  =======  ====================  =====  ==============  ====

4 Port budgets
==============

Each budget below is the part of a path at the block boundary that the chip
may use, counted from the mean clock arrival of section 3.2. An input budget
is the time from the launching edge to the arrival at the block's pin, and
an output budget is the time before the capturing edge that the chip needs
from the pin to its register. The minimum delay is 0 at every port.

==============================  ==========  ==========  ==========
Ports                           Clock       Input       Output
==============================  ==========  ==========  ==========
``sym_*``, ``desc_*``           clk_core    400 ps      400 ps
``tx_*``                        clk_tx                  750 ps
``hop_strobe``                  clk_tx      830 ps
``ahb_*``                       hclk        2.2 ns      2.2 ns
``scan_*``, ``test_*``          scan_clk    5 ns        5 ns
==============================  ==========  ==========  ==========

In shift mode every functional port is timed against scan_clk with the 5 ns
budget of the tester, and in capture mode so are the ``ahb_*`` ports. The
block is timed with a ``BUFx4_ASAP7_75t_R`` driving each input, clocks and
resets included, and 10 fF on each output. A weaker driver or a larger load
on the chip is timed again at the chip level. ``rst_core_n`` and
``rst_tx_n`` reach their synchronizers within 1 ns of the pin.

With each budget fully used by the chip, the block keeps the slacks below,
in ps. They are the worst over the ports of each row, from the hand-off
netlist, SPEF and constraints.

=======  =============================  ======  ========  =======  =======
Mode     Ports                          Dir     Setup SS  Hold SS  Hold FF
=======  =============================  ======  ========  =======  =======
func     ``ahb_*``                      input   928.9     118.9    47.2
func     ``ahb_*``                      output  1435.2    129.4    60.8
func     ``desc_data``, ``desc_valid``  input   87.3      28.2     12.4
func     ``desc_ready``                 output  313.0     205.1    109.5
func     ``hop_strobe``                 input   579.6     87.5     35.0
func     ``rst_core_n``, ``rst_tx_n``   input   800.9     -        -
func     ``sym_*``                      input   54.4      58.7     13.0
func     ``sym_tready``                 output  361.4     164.4    79.3
func     ``tx_*``                       output  680.4     106.8    50.9
shift    ``ahb_*``                      input   4121.6    86.4     24.3
shift    ``ahb_*``                      output  4626.3    145.7    73.1
shift    ``desc_data``, ``desc_valid``  input   4418.5    26.3     11.5
shift    ``desc_ready``                 output  4640.9    206.1    110.7
shift    ``hop_strobe``                 input   4648.6    104.8    48.6
shift    ``rst_core_n``, ``rst_tx_n``   input   800.9     -        -
shift    ``scan_en``                    input   2119.2    92.6     33.9
shift    ``scan_in``                    input   4638.6    57.8     14.4
shift    ``scan_out``                   output  4580.9    170.1    84.9
shift    ``sym_*``                      input   4385.6    56.9     12.1
shift    ``sym_tready``                 output  4689.4    165.4    80.5
shift    ``test_at_speed``              input   4441.3    279.8    166.5
shift    ``tx_*``                       output  4748.5    79.8     30.8
capture  ``ahb_*``                      input   4121.3    95.0     36.6
capture  ``ahb_*``                      output  4626.6    137.0    60.8
capture  ``desc_data``, ``desc_valid``  input   86.4      27.3     11.6
capture  ``desc_ready``                 output  313.0     205.1    109.5
capture  ``hop_strobe``                 input   578.9     86.7     34.3
capture  ``rst_core_n``, ``rst_tx_n``   input   800.9     -        -
capture  ``sym_*``                      input   53.5      57.8     12.2
capture  ``sym_tready``                 output  361.4     164.4    79.3
capture  ``tx_*``                       output  680.4     106.8    50.9
=======  =============================  ======  ========  =======  =======

The resets have no hold check, since they are asynchronous. The scan and
test ports are cut in func and capture mode, where scan_en is held low.
Fast-corner hold at the west inputs is under 15 ps, so a chip path
that reaches a copy earlier than the mean clock arrival of section 3.2 needs
hold repair on the chip side.

5 Resets and start-up
=====================

The block has one reset for each domain, with the minimum low times of the
Specification, section 8.1. All clocks must run while a reset is held,
because the block's registers reset synchronously. The requirements on each
reset are given below.

=================  ==========================  ===============================================
Reset              Kind                        Requirement on the chip
=================  ==========================  ===============================================
``rst_core_n``     asynchronous, active low    no synchronizer needed, free of glitches,
                                               at least 40 ns low
``rst_tx_n``       asynchronous, active low    as ``rst_core_n``
``ahb_hresetn``    synchronous to hclk         released on an hclk edge together with the
                                               AHB manager, at least 2 hclk cycles low
=================  ==========================  ===============================================

A copy starts in the order below. The host steps are those of the
Interface, section 6.

1. At power-up ``test_mode``, ``scan_en`` and ``test_at_speed`` are held low,
   so that both controllers select their functional clocks without scan_clk.
2. clk_core, clk_tx and hclk run, and the three resets are held low for their
   minimum times and released in any order. The copies' resets may be driven
   together or apart.
3. The host waits until HSTATUS bit 0 reads 0, writes the plan into the
   shadow page, SF_CONFIG and IRQ_ENABLE, requests a swap and clears
   IRQ_STATUS.RESTART.
4. The mapper is flushed and the hop strobes are stopped. The host sets
   CTRL.ENABLE and reads it back. ENABLE opens the west port and arms the
   output.
5. Once STATUS.ARMED reads 1, the chip starts the strobes and the mapper
   sends frames for dwell 0 onwards. The first strobe after arming releases
   dwell 0, whose first beat leaves the east port at most 8 clk_tx cycles
   later.

After a reset of the output domain alone, steps 3 to 5 apply without the
plan, the swap and the flush, since the plan, the registers and the queued
frames are kept.

6 Test
======

6.1 Modes and capture protocol
------------------------------

The test modes and the pins that set them are given in the Specification,
section 9. The block supports those three modes only. At-speed capture
follows the sequence below in each copy. The functional clocks clk_core and
clk_tx run throughout it.

1. Raise ``test_mode`` and ``scan_en`` with scan_clk low and the functional
   clocks running for at least 6 of their cycles, so that each controller
   closes its gate and hands over to scan_clk. Stop hclk while ``test_mode``
   changes. Then shift with scan_clk running, at up to 100 MHz.
2. Stop scan_clk low and set ``test_at_speed`` high.
3. Lower ``scan_en``. Its falling edge triggers both controllers, and each
   passes two full-period pulses of its functional clock.
4. Hold scan_clk low until the capture has ended in both controllers, at
   least 11 cycles of clk_tx (18.4 ns) from the trigger. The controller
   simulation passes with 17 ns or more and fails at 16 ns, and three
   scan_clk periods are recommended.
5. Give one scan_clk pulse if the hclk domain is to capture. It reaches the
   hclk domain only, since both controllers keep their gates closed until
   ``scan_en`` rises.
6. Raise ``scan_en``, which returns both controllers to scan_clk under their
   closed gates, and shift out.

A scan_clk edge between the falling edge of ``scan_en`` and the end of the
capture can add a pulse to the capture, which is why the tester program must
keep to step 4. Crossings between domains are not captured at speed, so the
pattern generator treats the domains as asynchronous and masks any capture
of data launched in another domain. With ``test_at_speed`` low the
controllers pass scan_clk in capture as in shift. That mode is not in the
Specification's table and is not simulated. Its paths are timed in shift
mode, which leaves ``scan_en`` and ``test_at_speed`` free and times every
register input against scan_clk.

6.2 Scan chains
---------------

Each copy has the eight chains below, with ``scan_in`` and ``scan_out`` on
the south edge. The ASAP7 scan register has an inverting output, so a chain
with an odd number of flops inverts its data. The order of every chain is
handed over with the views.

=====  ========  ==============  ===============  =====  =======
Chain  Domain    In              Out              Flops  Data
=====  ========  ==============  ===============  =====  =======
0      clk_core  ``scan_in[0]``  ``scan_out[0]``  1426   true
1      clk_core  ``scan_in[1]``  ``scan_out[1]``  1427   inverts
2      clk_core  ``scan_in[2]``  ``scan_out[2]``  1427   inverts
3      clk_core  ``scan_in[3]``  ``scan_out[3]``  1426   true
4      clk_core  ``scan_in[4]``  ``scan_out[4]``  1427   inverts
5      clk_core  ``scan_in[5]``  ``scan_out[5]``  1427   inverts
6      clk_tx    ``scan_in[6]``  ``scan_out[6]``  564    true
7      hclk      ``scan_in[7]``  ``scan_out[7]``  92     true
=====  ========  ==============  ===============  =====  =======

Chains of different copies may be joined at the chip only within one domain,
with a lockup latch between copies. Controller state and the first stage of
every synchronizer are not in the chains. The macros are not scanned, and the
block has no memory self-test.

7 Power
=======

The power of one copy at the slow corner, with the activity of the
testbench's sustained workload, and its supply drop are given below. Eight
copies draw eight times the power.

==============================  ===============
Figure                          Value
==============================  ===============
total power, workload           108.4 mW
of which macros                 97.8 mW
of which clock network          4.6 mW
leakage                         3.2 mW
worst static drop, either rail  2.20% (13.9 mV)
==============================  ===============

The macro power and the drop rest on the macros' typical-only Liberty and on
the stated macro power of section 2.4, and are estimates. The activity comes
from a simulation without cell delays, so glitch power is left out.

8 Hand-off views
================

8.1 Files
---------

``make views`` writes the views below into ``build/sfrm/views`` from the
final database, and ``make views-check`` (part of ``make views``) reads
them back. None of them is kept in the repository.

==============================  ==========================================================
File                            Content
==============================  ==========================================================
``sfrm.gds``                    layout, with the macros as empty cells, since the platform
                                has none for them
``sfrm.lef``                    abstract: signal pins, M9 supply pins, M1 to M9 obstructed
``sfrm_SS.lib`` and TT, FF      timing model of the functional mode at each corner
``sfrm.v``                      scan-inserted netlist, without fill and tap cells
``sfrm_SS.spef`` and TT, FF     parasitics of the routed block
``sfrm_MODE_CORNER.sdc``        standalone constraints of func, shift and capture at SS,
                                TT and FF
``sfrm_scan_chains.txt``        domain, ports, length and inversion of each chain
``sfrm_scan_order.txt``         the flops of each chain in shift order
``timing_compare.txt``          worst slacks of the views against sign-off
==============================  ==========================================================

The kit has one set of extraction rules, so the three SPEF files hold the
same extraction. Each timing model is written in an OpenROAD session with
that corner's libraries alone, since with several corners loaded a fast
model takes the slow clock-to-output and hides hold misses at the top. The
models are written from the functional constraints without port drivers, so
that no arc counts the driver of the clock port.

8.2 Using the views
-------------------

The mode constraints give every port delay as a number, the budget of
section 4 plus the clock arrival at the block's reference register in that
mode and corner. They source no file, and there is one file for each mode
and corner because the arrival differs between corners. They keep the
block's own driver, load, derates and case analysis, and set OCV analysis.
The block was signed off with recovery, removal and clock gate checks on,
which are tool settings and must be set in the chip's timer too.

ASAP7's clock gate carries a condition on its clock arc that makes OpenSTA
pass no rising edge once the test enable is held high, so in shift mode the
gated registers go untimed with the platform's Liberty. The block is timed
with that condition removed from the clock gates of the flop libraries, and
the chip's shift-mode timing needs the same.

The timing models are written without the block's derates. The chip applies
its own OCV to them, and paths through the macros inside a model carry none
of the block's 10% macro margin. The models' clock tree arcs are not the
figures to balance to. In the four-lane views of run r06, the rising
max_clock_tree_path of clk_core read 370 ps at SS, where the latest register
was reached at 272 ps without derates (not measured again at five lanes), so
the chip balances to the arrivals of section 3.2.

8.3 Timing of the views
-----------------------

The hand-off netlist, SPEF and mode constraints are timed in a fresh OpenSTA
session for each mode and corner, and the worst slacks are compared with
sign-off's below, in ps. A difference of more than 2% of the mode's shortest
clock period fails ``make views``. The views check also holds the LEF's
outline and pins equal to the GDS and the final database, and reads each
view in the tool that consumes it.

=======  ======  =====  ======  ========  ==========  ======  =======
Mode     Corner  Check  Views   Sign-off  Difference  Limit   Verdict
=======  ======  =====  ======  ========  ==========  ======  =======
func     SS      setup  12.77   12.77     0.00        20.00   ok
func     SS      hold   28.16   28.16     0.00        20.00   ok
func     TT      setup  195.11  195.11    0.00        20.00   ok
func     TT      hold   17.64   17.64     0.00        20.00   ok
func     FF      setup  255.48  255.48    0.00        20.00   ok
func     FF      hold   10.04   10.04     0.00        20.00   ok
shift    SS      setup  800.95  800.95    0.00        200.00  ok
shift    SS      hold   26.35   26.35     0.00        200.00  ok
shift    TT      setup  855.80  855.81    0.00        200.00  ok
shift    TT      hold   18.65   18.65     0.00        200.00  ok
shift    FF      setup  881.60  881.60    0.00        200.00  ok
shift    FF      hold   10.04   10.04     0.00        200.00  ok
capture  SS      setup  12.77   12.77     0.00        20.00   ok
capture  SS      hold   27.25   27.26     0.00        20.00   ok
capture  TT      setup  194.34  194.34    0.00        20.00   ok
capture  TT      hold   17.64   17.64     0.00        20.00   ok
capture  FF      setup  254.67  254.67    0.00        20.00   ok
capture  FF      hold   10.04   10.04     0.00        20.00   ok
=======  ======  =====  ======  ========  ==========  ======  =======

The timing models are not compared with the netlist, and no chip-level run
has read the views.

9 Estimates
===========

The macros have a typical Liberty view only, which every corner reads with a
derate of 10% on their delays and setup times. The following figures rest on
that view and are estimates: timing through the macros, including their
share of the slacks of sections 4 and 8, the macro power and the total power
of section 7, and the static drop of sections 2.4 and 7.

10 Release 1.1
==============

Release 1.1 changes the block as an ECO on the routed layout of 1.0, so the
outline, pins, pin order, supply grid, clock tree and every 1.0 cell stay
where they were. The chip needs the new views of the table below, and no
floorplan, bus or clock change.

==========================  =============================================================
View                        Change from 1.0
==========================  =============================================================
GDS                         46 cells added and 8 removed in the middle band's north-east
                            part, near the core registers, and their wires
LEF                         none: outline, pins and obstructions are those of 1.0
Liberty                     the same 411 ports and 1,182 arcs, timed as in section 8.3
netlist and SPEF            the added cells and their nets
SDC                         none
scan chains                 chain 5 holds 1,429 flops (1,427 in 1.0), so test patterns
                            are generated again from the new chain files
==========================  =============================================================

The function gains one interrupt source. IRQ_STATUS bit 5, SWAP_DONE, is set
when a page swap takes effect, and IRQ_ENABLE bit 5 enables it onto
``ahb_irq``. Both reset to 0, so software written for 1.0 sees the same
register values and the same interrupt line. Software for 1.1 can wait for
``ahb_irq`` after it sets CTRL.SWAP, instead of polling STATUS.SWAP_PENDING,
then clear SWAP_DONE and write the next shadow page. The outcomes where a
swap meets a clear, a second request or a reset are given in the Interface,
section 7.

11 Release 1.2
==============

Release 1.2 is built again from synthesis with the function of 1.1, and
takes the place of 1.1 in the chip floorplan. The die, the core, every pin
and the supply pins are those of 1.1, so no floorplan, bus, clock or supply
change is needed. The chip needs the new views of the table below.

==========================  =============================================================
View                        Change from 1.1
==========================  =============================================================
GDS                         a new placement and routing inside the same outline, with
                            about 6,500 fewer hold cells and 45 clusters of spare cells
LEF                         none at the pins; the obstructions follow the new routing
Liberty                     the same 411 ports and 1,182 arcs, with new values: the
                            clock arrivals of section 4 and the port slacks of section 5
netlist and SPEF            new, with the spare cells as unconnected instances
SDC                         none
scan chains                 the same eight chains, each reordered on the clock tree, with
                            1,426 or 1,427 flops on each clk_core chain (chain 5 of 1.1
                            held 1,429), so test patterns are generated again
==========================  =============================================================

The workload power falls from 109.1 mW to 108.5 mW, most of it in the clock
network (section 7), and the static drop is 2.19% against 2.20%. The clock
arrivals at the registers differ from 1.1's by at most 4.9 ps in every mode
and corner (section 4), so the chip's balance of the mapper and the pulse shaper to the
block's insertion holds. The function and the register map are those of
1.1, and software needs no change.

The spare cells let a later change of function be made in the metal layers
alone (Implementation Plan, sections 2.6 and 7). The spare flops are on no
clock net and in no chain, so they take no part in scan test until a change
uses them.

12 Release 1.3
==============

Release 1.3 is laid out again from synthesis in the outline, pins and
supply pins of 1.2, so no floorplan, bus, clock or supply change is needed.
The chip needs the new views of the table below.

==========================  =============================================================
View                        Change from 1.2
==========================  =============================================================
GDS                         a new placement and routing inside the same outline
LEF                         none at the pins; the obstructions follow the new routing
Liberty                     the same 411 ports and 1,182 arcs, with new values: the
                            clock arrivals of section 3.2 and the port slacks of section 4
netlist and SPEF            new, with the spare cells as unconnected instances
SDC                         the shift mode file times ``scan_en`` and ``test_at_speed``
                            against scan_clk with the 5 ns budget
scan chains                 the same eight chains and lengths, in a new order on the
                            new tree, so test patterns are generated again
==========================  =============================================================

The mean hclk arrival at the registers is 10.7 to 11.6 ps later than in
1.2, and scan_clk's in capture mode 12.1 to 12.6 ps later, because the AHB
slave's request words now have a clock gate of their own. clk_core's is up
to 2.5 ps later, and the other clocks' within 0.6 ps of 1.2's (section
3.2). The chip balances the fabric's registers to the new hclk figure. The
register map is that of 1.2, and software needs no change. A core-side
read that meets a core reset now ends with ERROR or with the word that the
core read, and a plan write that the core refused always ends with ERROR
(Interface, section 7.5).

