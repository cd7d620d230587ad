.. ============================================================================
.. r03_clock_tree.rst    designed clock tree against the stock builder
.. ============================================================================

=======================================
Run r03: Designed Clock Tree
=======================================

1 What was run
==============

The clock tree stage (``flow/cts.tcl``) was developed on the placement of
r02. Each trial built a tree on that placement and was measured with
``scripts/clock_estimate.tcl`` in the three modes, on placement-estimated
wires with clock wires on M5, at the slow corner with the late derate. The
chosen tree then ran as the whole stage, with timing repair at both
corners, in ``make finish`` on the current RTL.

2 Result
========

The figures below are clk_core insertion from the port to every flop and
macro clock pin in the func mode, and clk_tx beside it, on the r02
placement. Each row adds one change to the row above it.

====  ============================================  ==========  ======  =======  =====
Step  Tree                                          clk_core    Skew    clk_tx   Skew
====  ============================================  ==========  ======  =======  =====
0     stock builder, macros on the tree (r02)       376-493 ps  117 ps  248-265  17 ps
1     stock, macros off, then on the nearest leaf   411-591 ps  180 ps  225-249  24 ps
2     stock without latency padding                 334-510 ps  175 ps  181-265  84 ps
3     own trunks, gates moved anywhere up the tree  311-664 ps  353 ps  182-247  65 ps
4     small gates drive their flops directly        271-484 ps  213 ps  157-242  85 ps
5     every gate direct, cloned above 48 flops      268-423 ps  155 ps  160-215  55 ps
6     clones above 24, trunk in two stages          258-390 ps  132 ps  162-207  45 ps
7     gates moved to any nearby net                 234-380 ps  146 ps  160-215  56 ps
8     size steps on gates and leaf buffers          248-375 ps  128 ps  159-230  71 ps
====  ============================================  ==========  ======  =======  =====

Step 8 was dropped. On the next placement it gave 274-484 ps, because it
shrank a leaf buffer onto which gates had been moved, and one gate then
took 113 ps behind a BUFx4 at a 199 ps slew. The committed stage is step 7
with a 50 ps allowance for each macro buffer. On the placement of the RTL
as committed now (23,877 cells), it gives the figures below, measured on
the stage's database after repair.

========  =========  ============  ===========  ==========
Mode      Clock      Insertion     Skew         Limit
========  =========  ============  ===========  ==========
func      clk_core   274-391 ps    117 ps       350 / 80
func      clk_tx     162-207 ps    46 ps        350 / 80
func      hclk       123-125 ps    2 ps         350 / 80
shift     scan_clk   282-399 ps    117 ps       clk_core domain
shift     scan_clk   239-285 ps    46 ps        clk_tx domain
shift     scan_clk   221-222 ps    2 ps         hclk domain
capture   as func    274-391 ps    117 ps       clk_core, hclk on scan_clk
========  =========  ============  ===========  ==========

clk_core misses both limits in every mode, by 41 ps of insertion and 37 ps
of skew in func. clk_tx and hclk meet them. The stage gave the following
figures.

==============================  ======================
Figure                          Value
==============================  ======================
placed cells after the stage    32,962
hold buffers inserted           8,221
gate clones                     159 (121 gates)
utilization                     56.3%
clk_core WNS, slow corner       +7.0 ps
worst hold, fast corner         +8.1 ps (clk_core)
run time                        235 s, four threads
==============================  ======================

3 Diagnosis
===========

The stock builder gives each of the 123 clock gates a subtree of two
levels, even for 12 flops, and then pads the free branches to match with
chains of delay buffers in front of them::

    2   10.5   18.6   22.3  244.5 ^ delaybuf_23_clk_core/Y (BUFx12_ASAP7_75t_SL)
    ...
    1    1.5   10.9   20.6  263.4 ^ delaybuf_27_clk_core/Y (BUFx12_ASAP7_75t_SL)

Four such buffers cost 80 ps on every free register. Without the padding
the gated registers arrive 80 ps after the free ones. The builder's H-tree
for core_clk also has five levels below controller A::

    [INFO CTS-0019]  Total number of sinks after clustering: 250.

Hung on the nearest leaf net, the west macros ended 85 um from their
driver, with 134 ps of wire delay at a 192 ps slew.

The committed tree makes every gate a leaf driver. Gates with more than 24
flops are cloned on the same enables, one clone at the centre of each group
of 24, and sized by their load. A gate then arrives one gate delay (about
45 ps) after the free flops beside it, and is moved to the net nearby whose
arrival makes that up. A leaf buffer whose flops are early or late by more
than 10 ps is moved the same way. Each macro clock pin gets a BUFx12 buffer
of its own beside the pin, driven from the register tree at the level that
brings it to the registers' median. Trunks of BUFx12 buffers run from the clk_core
port to controller A at the centre and from the scan_clk port to both
controllers and the hclk multiplexer.

The remaining skew comes from both ends of the gated branches and from the
builder itself. The tree steps about 30 ps a level, a gate costs 45 ps, and
a net can take only 12 extra sinks before its own registers slow down, so
some gates end one level too early and others stay on late leaf nets. The
builder's own spread on the free flops is already 87 ps (281-369 ps), with
four to five levels below controller A. The latest sink is a prefetch FIFO
flop behind a cloned gate (391 ps).

The held scan select flop of each controller first hung on the scan_clk
root. Its output then moved 21 ps ahead of the clock at the gate's test
enable and broke hold there (-20.9 ps after repair). It now hangs on the end
of its own controller's trunk, and the check passes.

4 What was not checked
======================

The figures are estimates on placement wires. The builder adds dummy loads
(264 on core_clk) that serve only its balancing and stay in the layout. The
macros' arrival leans on their typical-only view.
