.. ============================================================================
.. r06_signoff.rst    clean rebuild and whole sign-off
.. ============================================================================

===========================================
Run r06: Clean Rebuild and Whole Sign-off
===========================================

1 What was run
==============

``make signoff`` in a fresh clone with an empty ``build/``, on the RTL
frozen at "Synthesis keeps register names; packer registers symbol signs
only" and the flow of that session: the new clock stage (leaf drivers,
macro buffers in the tree, split root), the 10.8 um upper grid, port
buffers and the eco stage. The first two attempts stopped in the eco
stage (section 3). After each fix the clone was updated to the new commit
and ``make signoff`` run again, and the stages whose inputs had not changed
were kept. The run that finished is of commit "ECO: route the repair
without the tree's non-default rule". It rebuilt eco and finish, ran
``signoff run signoff/sfrm.toml -j 8 --record``, and then the project's own
checks on the final database.

The stage times are below.

=========  ========  =========================================
Stage      Time      Threads
=========  ========  =========================================
synth      26 s      one
floorplan  7 s       four
pdn        35 s      four
place      98 s      four
cts        163 s     four
route      1,359 s   eight
eco        719 s     eight, extraction in a session of its own
finish     148 s     four
sign-off   1,005 s   eight jobs
=========  ========  =========================================

2 Result
========

The sign-off ended::

    SIGNOFF PASS sfrm: 28 passed; not applicable: frozen, antenna, rebuilt,
    levels, faults, record

``record`` wrote its 16 figures to runs/signoff.csv instead of comparing
them. The project's own checks then passed: constraints (8 of 8), SLVT
share (5.3% of 30,944 cells, limit 28%), the clock tree in all three modes
(0 domains over 350 ps or 80 ps), the scan shift of all eight chains (11
checks) and the four-state reset simulation (16 checks).

The cell counts and layout figures are below. Cells are placed standard
cells without taps and filler.

==============================  ======================  ===================
Figure                          Value                   Target
==============================  ======================  ===================
cells after synthesis           24,012
cells after placement           24,507
cells after the clock tree      30,469
cells after routing             30,917
cells after the eco stage       30,944                  about 48,000
registers                       7,114
utilization after routing       56.0%
signal wire                     306,768 um
router violations               0                       0
DRC, LVS                        clean                   clean
static IR drop                  1.55% VDD, 1.68% VSS    at most 3%
power, workload                 106.9 mW
==============================  ======================  ===================

The clock tree on the extracted layout gave the figures below. Capture mode
gives the func figures for clk_core and clk_tx and the shift figures for
hclk.

========  =========  ==========  ===============  ===========  ==========
Mode      Clock      Domain      Insertion        Skew         Limit
========  =========  ==========  ===============  ===========  ==========
func      clk_core   clk_core    243-296 ps       53.6 ps      350 / 80
func      clk_tx     clk_tx      170-183 ps       13.2 ps      350 / 80
func      hclk       hclk        135-139 ps       3.0 ps       350 / 80
shift     scan_clk   clk_core    247-301 ps       53.6 ps      350 / 80
shift     scan_clk   clk_tx      245-259 ps       13.2 ps      350 / 80
shift     scan_clk   hclk        216-219 ps       3.0 ps       350 / 80
========  =========  ==========  ===============  ===========  ==========

The latest clk_core sink is the clock pin of frame buffer macro FB0
(``u_framer.u_fbuf.g_bank[0].u_ram.u_macro/clk``) at the west end. The
clock-pin slew at the typical corner is at most 42.8 ps against 60 ps, and
the port-register skew of clk_core 21.7 ps against 50 ps.

The worst path of each kind in each mode and corner is below, as sign-off
reported it on the extracted layout.

=========  ======  ==========  ================================================================
Mode       Corner  Slack       Path
=========  ======  ==========  ================================================================
func       SS      +23.0 ps    setup, ``u_packer.stall_q`` to ``u_prefetch.window[69]``
func       SS      +13.9 ps    hold, ``desc_data[16]`` to ``u_desc_queue.desc_hold[18]``
func       TT      +199.9 ps   setup, ``sym_tvalid`` to ``u_ingress.alloc_q[8]``
func       FF      +5.7 ps     hold, ``u_fbuf.addr_q[13]`` to ``g_bank[10]`` macro ``addr_in[5]``
func       FF      +50.8 ps    output hold, ``u_tx_out.tx_valid`` to ``tx_valid``
shift      SS      +875.8 ps   setup, ``rst_core_n`` to ``u_rst_core.u_sync.sync_stage1``
shift      FF      +5.3 ps     hold, ``u_cdc_out.rd_gray[5]`` to ``u_rd_ptr_sync.sync_stage1[5]``
shift      FF      +37.4 ps    output hold, ``u_tx_out.tx_valid`` to ``tx_valid``
capture    SS      +23.0 ps    setup, as in func
capture    FF      +5.7 ps     hold, as in func
=========  ======  ==========  ================================================================

The worst setup path of clk_core, in sign-off's report (ns)::

    0.2603 ^ u_framer.u_packer.stall_q/CLK (SDFHx1_ASAP7_75t_L)
    0.3833 v u_framer.u_packer.stall_q/QN   fanout 9
    0.5654 ^ place2766/Y (BUFx2_ASAP7_75t_L) fanout 26
    0.7977 v place2579/Y (BUFx10_ASAP7_75t_L) fanout 60
    1.1622 ^ u_framer.u_prefetch.window[69]/D, data arrival
    1.2260 ^ u_framer.u_prefetch.window[69]/CLK
    1.1852   data required time
    0.0230   slack (MET)

It is the packer's stall fanning out to the prefetch window, 12 cells
deep. Paths through the macros rest on their typical-only views and are
estimates.

3 Diagnosis
===========

The first clean run, of commit "Clock stage: balanced leaf drivers, macro
buffers in the tree, split root", and the second, with padded ECO cells,
both stopped in the eco stage's detailed routing with::

    [ERROR DRT-1231] Pin u_framer.u_prefetch.payload_select_q\[42\]/SE
    does not have access point

The 27 hold buffers of the repair stood 26 um or more from that register,
and its scan-enable net was not touched. The router had started from 19
spacing markers between the clock root nets (``clknet_0_core_clk``,
``clknet_0_tx_clk``, ``ahb_clk``) and the rails on M1 and M2, where the
route stage had ended at 0 under the same non-default rule. The fallback,
routing every signal net again, took 18 minutes and ended with the same
19 markers. r05, whose tree had no split root, had routed its repair
clean. The eco stage now takes the rule off the nets before it routes, since
their wires already keep the wider spacing. The third attempt routed the
54 nets of the repair with no marker in 12 minutes.

Correction, from a later diagnosis on this run's routed database: the 19
markers lie on the pin connections of the six root nets, which the router
tapers to the default width and spacing but the database stores without a
mark of the taper. Read back in a new session, those connections are held
to the doubled spacing of the rule. DRT-1231 arose in the router's rip-up
around these markers, not from the hold buffers, and the fallback reported
the markers that the stopped attempt still held in memory. The eco stage that
followed r07 routes the ruled nets again with the repair, under the rule.

4 What failed or went unchecked
===============================

The cause of the 19 markers was not found. They appeared only in a second
session on the routed database, and the fix rests on that observation. The
eco stage's fallback (every net routed again) has run once, and ended with
markers for the reason above. Fast-corner hold keeps 5.3 ps, under the flow's
10 ps repair margin. Setup keeps 23 ps at the slow corner.

``make views`` then wrote the hand-off views from the same database: the
abstract LEF, a timing model at SS, TT and FF (each in a session of its
own, from constraints without a driving cell), the netlist, SPEF, GDS and
the SDC of each mode. Sign-off does not judge them, and no chip-level run
has read them.

Correction, found when the views were checked later: ``set_drive 0`` did
not override the mode constraints' ``set_driving_cell``, so these timing
models still counted the port driver into the clk_core tree arcs (8 to
10 ps), and the SDC files handed over sourced a file of the sign-off
installation. Both are fixed in the view scripts that followed r06.
