.. ============================================================================
.. r14_hold_census.rst    hold repair cells of release 1.1 and their cause
.. ============================================================================

==================================================
Run r14: Hold Repair Cells of 1.1 and Their Cause
==================================================

1 What was read and run
=======================

This run counts the hold repair cells of release 1.1 and finds why they are
there. It changes no input of the flow and builds no layout. Everything was
read from the build of run r13, unchanged: 1.0's tree, route and ECO stage
databases, 1.1's final database and the per-instance power table of 1.1's
sign-off. The steps are given below.

==============================  ========  ===================================================
Step                            Time      What it does
==============================  ========  ===================================================
census                          11 s      ``scripts/hold_cells.tcl`` on 1.1's final database,
                                          with 1.0's ``cts``, ``route`` and ``eco`` databases
tree stage, no hold repair      124 s     the tree stage from a copy of r13's placed database,
                                          four threads
endpoints before repair         2 x 35 s  hold of every endpoint in func mode at FF and SS,
                                          with and without the OCV derates
power by group                  8 s       each instance of 1.1's final database put in a group,
                                          and the sign-off's power table summed by group
==============================  ========  ===================================================

The tree stage ran with a copy of ``flow/cts.tcl`` kept outside the
repository, in which the two lines of ``repair_timing -hold`` were left out.
Its log equals r13's ``cts.log`` line for line up to the hold repair, so the
tree, the leaf balance and the setup repair are r13's. The endpoint, arrival
and power figures came from short OpenROAD and Python sessions on these
databases, which are not part of the repository.

2 Hold cells of 1.1
===================

``repair_timing`` names its hold buffers ``hold<n>``, and the ECO rounds after
the first name theirs ``eco_hold_<round>_<n>``. The census finds 8,149 such
cells among the 41,667 placed cells of 1.1, all ``BUFx2_ASAP7_75t_R``, with
594.1 um2 of the 6,731.6 um2 of standard cell area. The ECO of 1.1 added none,
and 1.0's final database gives the same counts. Each cell is put in the stage
whose database first holds its name, and in the class of the endpoint that its
chain reaches through hold cells, buffers and inverters. The table below gives
the counts, with the endpoint pins that the chains reach.

==============================  =====  =======  =====  =====  =====
Endpoint class                  Pins   Tree     Route  ECO    Total
==============================  =====  =======  =====  =====  =====
``fakeram_256x64`` data         891    2,146    115    131    2,392
``fakeram_256x64`` address      144    72       5      21     98
``fakeram_256x64`` control      28     18       3      6      27
``fakeregfile_64x64`` data      127    422      6      53     481
``fakeregfile_64x64`` mask      0      0        0      0      0
``fakeregfile_64x64`` address   24     28       1      2      31
``fakeregfile_64x64`` control   4      5        0      2      7
register SI                     3,824  3,197    522    497    4,216
register D and other pins       9,508  652      107    14     773
output port                     1      0        0      0      0
logic input                     978    99       13     12     124
total                                  6,639    772    738    8,149
==============================  =====  =======  =====  =====  =====

The macro pin families are those of the macros' LEF and Liberty: ``wd_in``,
``addr_in``, ``we_in`` and ``ce_in`` of the RAM, and ``wdata_in``,
``wmask_in``, ``raddr_in``, ``waddr_in``, ``wen_in`` and ``ren_in`` of the
register file. The control family holds the enables, and a logic input is
an input of a gate or clock gate. The macro pins take 3,036 cells (37%), the scan inputs 4,216 (52%) and
the other register pins 773 (9%). Of the 1,616 macro inputs, 385 are tied
and not timed (16 ``wd_in`` bits of each frame buffer bank, all 128
``wmask_in`` bits, one ``wdata_in`` bit), and the chains reach 1,218 of the
1,231 others, 2.7 cells for each RAM data pin and 3.8 for each register file
data pin.

Chains that split to endpoints of several classes hold 500 cells, each
counted once under the first class of the table. The largest share, 361
cells, sits on chains that reach both a RAM data pin and a scan input. The
9,508 pins of the register class include the SE pins of the scan enable
tree, which sit behind one hold cell at ``scan_en``. Traced back, 800 cells
start at input ports, 659 of them at ``sym_tdata``.

The stage logs give the repair's own lines. The tree stage found 4,356
endpoints under the 10 ps margin, with the worst at ``beat_data[14]/D``, and
the route and ECO stages added 772 and 738 cells::

    [INFO RSZ-0046] Found 4356 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% | -51.567 | -19552.428 | u_framer.u_ingress.beat_data[14]/D
    [INFO RSZ-0032] Inserted 6639 hold buffers.
    [INFO RSZ-0032] Inserted 772 hold buffers.
    [INFO RSZ-0032] Inserted 734 hold buffers.
    eco: hold buffer eco_hold_2_1 at u_framer.u_fbuf.g_bank[10].u_ram.u_macro/wd_in[9]

3 Endpoints before repair
=========================

The tree stage without hold repair has 33,127 cells and 6,091.0 um2, and its
own figures read −50.9 ps of hold at FF and −53.5 ps at SS on clk_core under
the flow's constraints. The endpoints were timed in func mode on placement
estimates, with the tree propagated. The table gives, for each class, the
endpoints timed, those under the 10 ps margin and under 0 at FF, the worst
and median slack at FF and the worst at SS, in ps.

==============================  ======  ========  =====  ========  ========  ========
Endpoint class                  Timed   Under 10  Under  Worst FF  Median    Worst SS
                                                  0                FF
==============================  ======  ========  =====  ========  ========  ========
``fakeram_256x64`` data         896     818       781    −33.1     −9.6      +5.6
``fakeram_256x64`` address      144     46        32     −26.7     +22.4     +21.6
``fakeram_256x64`` control      36      10        9      −37.4     +26.4     +9.1
``fakeregfile_64x64`` data      127     124       93     −48.2     −5.9      −1.0
``fakeregfile_64x64`` address   24      22        8      −35.5     +3.5      +22.5
``fakeregfile_64x64`` control   4       4         3      −37.0     −3.2      +17.8
register SI                     9,206   3,143     539    −18.9     +12.9     −9.4
register D and other pins       9,234   143       122    −46.8     +61.3     −47.9
output port                     164     0         0      +48.4     +61.9     +101.3
clock gate enable               651     0         0      +49.9     +91.2     +111.4
==============================  ======  ========  =====  ========  ========  ========

The clock gate enables are the timed endpoints among the census's logic
inputs. In all, 4,310 endpoints are under the margin at FF in func mode,
against the 4,356 that the repair found over all modes and both corners. Of
the 143 register endpoints, 132 start at input ports (120 at ``sym_tdata``).
The table below gives the worst path of each class at FF with its clock
arrivals, in ps from the clock edge at its port.

==============================  ======  =====  =====  =======  =======  ====  =====  ======
Endpoint class                  Launch  Clock  Data   Capture  CRPR     Hold  Slack  Cells
                                clock   to Q   path   clock                          after Q
==============================  ======  =====  =====  =======  =======  ====  =====  ======
``fakeram_256x64`` data         169.5   33.1   25.0   221.2    −20.5    50.0  −33.1  INVx2
``fakeram_256x64`` address      174.7   30.6   23.8   221.2    −25.5    50.0  −26.7  INVx1
``fakeram_256x64`` control      167.3   31.1   24.9   221.2    −20.5    50.0  −37.4  INVx1
``fakeregfile_64x64`` data      164.6   34.2   20.4   228.0    −20.5    50.0  −48.2  INVx1
``fakeregfile_64x64`` address   161.4   31.8   38.8   228.0    −20.5    50.0  −35.5  INVx1, BUFx2
``fakeregfile_64x64`` control   161.5   31.2   37.8   228.0    −20.5    50.0  −37.0  INVx1, BUFx2
register SI                     155.8   29.6   0.1    198.5    −11.8    7.7   −18.9  none
register D and other pins       158.3   none   13.2   202.5    0        5.8   −46.8  BUFx2
==============================  ======  =====  =====  =======  =======  ====  =====  ======

Each check adds the 10 ps hold uncertainty. The paths are these:

* RAM data: ``u_hopplan.merged[1]`` to ``u_hopplan.u_page0.u_macro/wd_in[1]``.
* RAM address: ``u_hopplan.page_addr[0][1]`` to ``u_page0.u_macro/addr_in[1]``.
* RAM control: ``u_hopplan.page_ce[0]`` to ``u_page0.u_macro/ce_in``.
* Register file data: ``u_cdc_out.wentry[95]`` to ``u_fifo_hi.u_macro/wdata_in[31]``.
* Register file address: ``u_cdc_out.waddr[4]`` to ``u_fifo_hi.u_macro/waddr_in[4]``.
* Register file control: ``u_cdc_out.wen`` to ``u_fifo_hi.u_macro/wen_in``.
* SI: ``u_desc_queue.entry_end[0][0]`` to ``entry_end[25][0]/SI``.
* D: port ``sym_tdata[36]`` to ``u_ingress.beat_data[36]/D``. The input
  delay of 0 counts from the clock pin of ``entry_end[7][0]``, which the
  port budget takes as the mean arrival.

4 Clock arrivals and clock to output
====================================

The leaf balance evens out the late arrivals at SS. Taken that way, each
macro clock pin is compared below with the median arrival at the registers
that start its worst hold paths, at SS and FF with the OCV derates.

=========================================  ============  ============
Macro clock pin                            SS            FF
=========================================  ============  ============
frame buffer banks, median of 16           +5.6 ps       +6.0 ps
frame buffer banks 6 and 7                 +25.1, +23.5  +22.8, +19.4
other 14 banks                             +0.9 to +9.3  +1.3 to +8.3
hopping plan pages 0 and 1                 +3.1, −32.7   −0.4, −32.1
output FIFO ``wclk``, hi and lo            +34.2, −0.6   +33.7, +2.0
output FIFO ``rclk``, hi and lo            +2.5, +5.7    +3.6, +4.5
=========================================  ============  ============

The hold check sets the late capture arrival against the early launch
arrival, and removes the common part of the tree through CRPR. At the 818
RAM data pins under the margin, the capture clock is 13.4 ps later than the
launch clock after CRPR (median, 5.1 to 44.2 ps), and at the 124 register
file data pins 36.6 ps. Timed without the derates, the pins under the
margin show 7.8 ps and 29.7 ps.

The clock to output of the registers that launch into the macro inputs is
given below, read on their worst hold paths and with the OCV derates.

=============================  ==========  =======  ========  =======
Corner and arrival             Registers   Least    Median    Most
=============================  ==========  =======  ========  =======
FF, early (hold)               991         28.0 ps  32.1 ps   56.6 ps
SS, early (hold)               1,013       51.0 ps  60.7 ps   110.3 ps
SS, late (setup)               1,013       58.4 ps  69.8 ps   133.4 ps
=============================  ==========  =======  ========  =======

5 Cause
=======

The macros' Liberty asks 50 ps of hold at every input, against the clock
pin, and the check uses it as it stands. The 10% macro derate of the
environment constraints is ``-cell_check -late``, so it lengthens setup
checks alone, and the macro's delay derates act on its outputs. The
constraints add 10 ps of hold uncertainty and the repair a further 10 ps of
margin, so a macro input needs 70 ps between the capture edge and the data
change, plus whatever the capture clock lags the launch clock.

At a typical RAM data pin under the margin at FF (medians), the launch
register's clock arrives at 158.0 ps, its output moves 31.8 ps later, and
the inverter behind the QN output takes 28.0 ps with its wire (437 pins), or
with a repair buffer after it (381 pins). The data thus changes 59.8 ps
after the launch edge, while the capture edge, after CRPR, comes 13.4 ps
after it. The pin needs 83.4 ps and gets 59.8 ps,
and the median deficit to the margin is 20.1 ps. The register file's data
pins lack a median 43.0 ps, since ``u_fifo_hi``'s write clock comes 34 ps
after its launch registers. One ``BUFx2`` hold cell adds 11 to 16 ps at FF in
the sign-off's worst hold paths, so each RAM data pin takes two or three
cells. The same pins keep 41.6 ps at SS in the median, where clock to output
is twice as long.

A scan input needs far less, but nearly every scan path is a bare wire from
QN to SI. The SI hold time is 6.4 ps, so with the uncertainty, the margin and
a median 9.9 ps of clock lag after CRPR, the path needs 36.3 ps and the flop
gives 30.8 ps. The median deficit is 4.3 ps at 3,143 endpoints, and since a
hold cell cannot be smaller than one buffer, each takes a whole cell. The OCV
derates decide most of the scan inputs' share. Without them 945 scan
endpoints are under the margin, against 3,143, while 745 RAM data pins stay
under it, with a median deficit of 13.6 ps.

The register class is mostly input ports, 132 of its 143 endpoints under
the margin, and 120 of these are ``sym_tdata`` bits. A port's minimum input
delay of 0 counts from the mean register arrival, and the capturing flops of
``u_ingress`` see their clock about 40 ps later, so each port bit lacks
about 50 ps and takes about five cells. The tree stage repairs on placement
estimates and the route stage on global routes. Each later stage finds
endpoints that the estimate of the one before read too well, and the route
and ECO stages added 1,510 cells, 18.5% of the total.

6 Power by group
================

Each row of the per-instance power table of 1.1's sign-off (sustained
workload, SS, func mode) was put in a group from 1.1's final database. The
clock network is every cell that a clock port reaches before the register
and macro clock pins: trunks, the controllers' multiplexers and gates, the
tree, the leaf buffers, the macro clock buffers and the 651 clock gates, the
controllers' two among them. The controllers' 32 flops count as registers
(0.03 mW). Every row matched one
instance and every instance one row. The sums are given below in mW.

===============================  ========  ========  =========  ========  ========
Group                            Cells     Internal  Switching  Leakage   Total
===============================  ========  ========  =========  ========  ========
clock network                    937       2.814     1.988      0.252     5.054
registers                        9,276     3.622     0.220      0.237     4.079
combinational, without hold      23,305    0.638     1.068      0.166     1.873
hold cells                       8,149     0.152     0.114      0.010     0.276
macros                           20        57.086    0.108      2.578     59.773
taps and filler                  452,810   0         0          0         0
total                            494,497   64.313    3.499      3.243     71.055
===============================  ========  ========  =========  ========  ========

The table sums to 71.05 mW, and the recorded ``power_mw`` of 1.1 is
109.05 mW. The difference of 38.00 mW lies in the report's macro figure
(97.77 mW against 59.77 mW from the table) and equals the macro power of the
IR budget, 2.0 mW for each of the 18 RAMs and 1.0 mW for each of the two
register files (Implementation Plan, section 4.2). The hold cells draw
0.28 mW, 0.4% of the table and 0.25% of the recorded figure. The clock group
holds nine scan trunk buffers (0.004 mW) that the sign-off's own clock group
leaves out, since scan_clk is held in func mode.

7 The census check
==================

``scripts/hold_cells.tcl`` reads ``CHECK_ODB``, the stage databases in flow
order from ``CHECK_STAGES`` and the cell limit from ``CHECK_LIMIT``. It fails
on a missing database, on a macro input outside the known families, on a
hold cell whose chain reaches no endpoint, and on a count over the limit. On
1.1 with a limit of 2,000 it ends::

    hold cells 8149, area 594.1 um2, 500 of them on chains shared by several classes
    FAIL  hold_cells  8149 hold cells, limit 2000

With a route database name that does not exist it ends ``FAIL  hold_cells
no database .../no_such_route.odb``. On a copy of r13's tree database in
which the output of ``hold5250`` was disconnected, it gives the two cells of
that chain as unclassified and ends ``FAIL  hold_cells  2 hold cells reach no
endpoint of a known class``. On 1.0's final database with a limit of 8,149
it passes.

8 Not checked and weaknesses
============================

* The endpoints before repair are timed on placement estimates, as the tree
  stage's repair saw them, and in func mode alone. Shift and capture were not
  timed apart, nor the extracted layout before repair, which does not exist.
* The classes follow a chain through every buffer and inverter, so a hold
  cell ahead of a buffer tree reaches all of its pins, and the pin counts of
  the register and logic classes are wide.
* A cell on a chain that reaches several classes is counted under the first
  in the table, so the macro classes hold 475 cells whose chains also reach
  a scan input, a gate or a port.
* The stages are told apart by cell name. A later stage that reused a name
  freed in an earlier one would be counted in the earlier stage. Here the
  counts per stage equal the repair's own insert counts (6,639, 772, 734
  and 4), so no name was freed and used again.
* The per-cell delay of 11 to 16 ps comes from the five hold cells on the
  sign-off's worst FF paths, not from all of them.
* Power rests on the macros' typical-only views and is an estimate.
