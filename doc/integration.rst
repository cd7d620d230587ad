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
registers and AHB-Lite slave, and the copies have no logic in common. A copy
takes frames from its chain's mapper at the west edge, gives symbols to its
chain's pulse shaper at the east edge, answers on the fabric's AHB bus at the
north edge and takes the test pins at the south edge. The ports are listed in
the Specification, section 2.1, and their behaviour is given in the Interface.

Each copy decodes 16 address bits. The fabric gives each copy a 64 KB
window and its own ``ahb_hsel``, and collects eight ``ahb_irq`` lines. The
block is placed in R0, with the outline of the Implementation Plan,
section 2.1. It uses M1 to M7 for signals and M8 and M9 for supply over its
whole outline, and chip wiring must pass around it.

2 Clocks
========

The block takes four clocks, which are asynchronous to each other. They are
listed below with the setup uncertainty that the block was timed with. The
hold uncertainty is 10 ps on all clocks.

==========  ==========  ======================================  ===========
Clock       Frequency   Source on the chip                      Setup unc.
==========  ==========  ======================================  ===========
clk_core    1.0 GHz     chip PLL                                30 ps
clk_tx      600 MHz     the chain's DAC clock divided by 16     50 ps
hclk        250 MHz     fabric                                  100 ps
scan_clk    100 MHz     test pin                                100 ps
==========  ==========  ======================================  ===========

The uncertainties must cover each source's jitter. The insertion delay from
each clock port to the block's registers and macro pins is at most 350 ps in
each mode, and the measured figure is recorded in the run table. The chip
balances the mapper's registers to the block's clk_core insertion and the
pulse shaper's registers to its clk_tx insertion, because the port budgets of
section 4 are counted from the mean clock arrival at the registers.

clk_tx is a divided clock. The block's constraints define it as a clock at
the ``clk_tx`` port. The chip's constraints must define it as a clock
generated from the DAC clock at the divider output, so that the block's east
port and the pulse shaper are timed against the same divided clock.

3 Resets
========

The block has one reset for each domain, with the minimum low times of the
Specification, section 8.1. All clocks must run while a reset is held,
because the block's registers reset synchronously. The requirements on each
reset are given below.

=================  ==========================  ===============================================
Reset              Kind                        Requirement on the chip
=================  ==========================  ===============================================
``rst_core_n``     asynchronous, active low    no synchronizer needed, free of glitches,
                                               delay within the bound of the block's SDC
``rst_tx_n``       asynchronous, active low    as ``rst_core_n``
``ahb_hresetn``    synchronous to hclk         released on an hclk edge together with the
                                               AHB manager, timed as an AHB input
=================  ==========================  ===============================================

At power-up ``test_mode``, ``scan_en`` and ``test_at_speed`` must be low, so
that the controllers select the functional clocks without scan_clk. The three
resets are then held low for their minimum times and released in any order,
and the host starts the block as the Interface, section 6 describes. The copies' resets may be driven
together or apart.

4 Port budgets
==============

Each budget below is the part of a path at the block boundary that the chip
may use, counted from the mean clock arrival at the registers. An input budget
is the time from the launching edge to the arrival at the block's pin, and an
output budget is the time before the capturing edge that the chip needs from
the pin to its register. The minimum delay is 0 at all ports.

==============================  ==========  ==========  ==========
Ports                           Clock       Input       Output
==============================  ==========  ==========  ==========
``sym_*``, ``desc_*``           clk_core    400 ps      400 ps
``tx_*``                        clk_tx                  750 ps
``hop_strobe``                  clk_tx      830 ps
``ahb_*``                       hclk        2.2 ns      2.2 ns
``scan_*``, ``test_*``          scan_clk    5 ns        5 ns
==============================  ==========  ==========  ==========

The block is timed with a ``BUFx4_ASAP7_75t_R`` driving each input, clocks
and resets included, and a load of 10 fF on each output. A weaker driver or
a larger load on the chip must be timed again at the chip level. The scan and
test pins keep their 5 ns budget in all three modes. Skew at the port
registers is part of the block's sign-off.

5 Power
=======

The supply pins are the block's vertical M9 straps for VDD and VSS, 1.6 um
wide, one pair every 10.8 um across the whole core, which the chip feeds
from its bumps or its top grid. Static IR drop adds across the
levels of the hierarchy, and the limit is divided between them. The block's
own drop, from its M9 pins to all cell and macro pins, is held to 3% per rail
at the slow corner, which is 18.9 mV at 0.63 V. It is computed with 2.0 mW
for each ``fakeram_256x64`` and 1.0 mW for each ``fakeregfile_64x64``, and
with the logic power of the sustained workload. The chip's drop from its
supply to the block's M9 pins must stay within the chip's own limit less the
block's measured drop, or less 3% until that figure is recorded.

Each copy draws 38 mW of macro power, 60 mA at 0.63 V, plus its logic power,
which is recorded with the IR figure. Eight copies draw eight times that.

6 Test
======

The test modes and the pins that set them are given in the Specification,
section 9. The block supports those three modes only. At-speed capture
follows the sequence below in each copy. The functional clocks clk_core and
clk_tx must run throughout it.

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

With ``test_at_speed`` low, the controllers pass scan_clk in capture as in
shift, and all domains capture on scan_clk. That mode is not in the
Specification's table and is not checked.

A scan_clk edge between the falling edge of ``scan_en`` and the end of the
capture can add a pulse to the capture, which is why the tester program must
respect step 4. Crossings between domains are not captured at speed, so the
pattern generator must treat the domains as asynchronous and mask any capture
of data launched in another domain.

Each copy has eight chains, six on clk_core, one on clk_tx and one on hclk,
with ``scan_in`` and ``scan_out`` on the south edge. The ASAP7 scan register
has an inverting output. A chain may therefore invert, and the chain
description gives each chain's domain, length and inversion. Chains of different copies
may be joined at the chip only within one domain, with a lockup latch between
copies. The macros are not in the chains, and the block has no memory
self-test.

7 Hand-off views
================

The views below are built by make from the signed-off routed database, and
none of them is kept in the repository. Until the block is signed off they
come from the best routed database, and the release says so.

========================  ======================================================  =========
View                      Content                                                 Status
========================  ======================================================  =========
GDS                       block layout, with the macros as empty cells, since     planned
                          the platform has no layout for them
LEF                       abstract with signal pins, M1 to M7 obstruction and     planned
                          the M9 supply pins
Liberty                   timing model at the slow and fast corners, in each      planned
                          mode
netlist                   scan-inserted Verilog of the routed block               planned
SPEF                      parasitics of the routed block at each corner           planned
SDC                       ``constraints/func.sdc``, ``shift.sdc`` and             planned
                          ``capture.sdc``
scan chains               domain, length, order and inversion of each chain       planned
========================  ======================================================  =========

The macros have typical Liberty only, and paths through them in the timing
model are estimates.
