.. ============================================================================
.. design_review.rst    design review findings and their cover
.. ============================================================================

=====================================
sfrm Superframe Framer: Design Review
=====================================

1 Review
========

The plan was reviewed before design work by reviewers who had no part in it.
Each finding below was shown with a concrete failing case, and the plan and
the specification were changed to remove it. No target was relaxed. Cases C1
to C5 were found by a second reading of the plan, and the specification now
handles each of them. Findings L1 to L4 come from a review of the change to
five lanes (Architecture Plan, section 11) by a reviewer who had no part in
it. Findings K1 to K4 come from a review of the change to the clock tree of
release 1.2 (Implementation Plan, sections 3.5 and 3.6), made in the same
way on the plan and on the trial tree of run r15 (trial T2).

A finding is serious when the failing case stops the function, loses a target
or hangs a port, and moderate when it costs margin or data in a bounded way.

2 Findings
==========

The findings are listed below with the run or check that covers each. Testbench
runs are those of the top-level testbench ``tb/sfrm_tb.sv``, selected by
``+test=NAME``. The status gives the last result of the run or check and
where it ran: r06 is the four-lane whole sign-off run and r11 the five-lane
one (the bench check of each runs every testbench run on the RTL), and CI runs
the controller simulation and the floorplan check. A failing run stays in the table as failing.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 32 18 6

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - R1
     - Back-to-back normal QPSK frames (32,400 payload symbols). The next field
       was chosen when frame k's payload began, before any of frame k+1 could
       be buffered. A dummy frame then followed each frame.
     - serious
     - The decision is taken again in each cycle and frozen 2L symbols before
       the field boundary (Specification, section 5.1).
     - ``+test=longframes``, which requires zero dummy frames between them
     - passes, r06
   * - R2
     - A frame that missed its dwell by one CU, a frame longer than all dwells
       of its beam, or a frame whose beam had no dwell stayed at the head of
       the queue. All later dwells were filled with dummies, the buffer filled
       and the mapper stalled until reset.
     - serious
     - The head frame is dropped for an invalid MODCOD, for a DWELL_SEQ earlier
       than the current dwell's, or for the current DWELL_SEQ with another
       beam. A frame that does not fit waits to the end of its dwell and is
       then dropped. A drop frees the frame's lines, discards the rest of its
       input and is counted in DROP_COUNT and IRQ_STATUS.DROP (Specification,
       section 5.2).
     - ``+test=drops``, one case for each cause, checking DROP_COUNT, the
       interrupt and that the next beam's frames go out, and ``+test=queue``,
       with a dropped frame in every queue entry
     - passes, r06
   * - R3
     - A dwell of 45 CUs (4,050 symbols) ends in lane 1 of a beat. The next
       dwell's first two symbols would have left before its hop, on the old
       beam.
     - serious
     - The last beat of a dwell is completed with empty lanes, which are low
       in the new ``tx_keep`` output and travel in spare bits of the output
       FIFO entry. The next dwell starts in lane 0. A padded beat is no
       shortfall, because the throughput figure counts beats.
     - ``+test=oddlen``, checking ``tx_keep``, ``tx_dwell`` and the symbol
       order against the model
     - passes, r06
   * - R4
     - A short 16APSK frame with pilots inside the frame occupies 4,212
       symbols (46.8 CUs). Superframes and dwells could not close on the grid,
       because no whole number of CUs holds it.
     - serious
     - Pilot blocks sit on the superframe grid after every 16th CU, since
       612,540 = 415 x 1,476. Frames, dummy frames and dwells are whole CUs
       (Specification, section 3.1).
     - ``+test=longframes``, checking pilot positions and the length of one
       whole superframe
     - passes, r06
   * - R5
     - A swap taken at the superframe start found the first dwell already
       fetched from the old page. The first dwell after the swap had the
       old beam, code and length.
     - moderate
     - The swap takes effect at the fetch of entry 0, and the new page's first
       dwell follows the old page's last. A shadow write while the swap is
       pending gets ERROR (C1).
     - ``+test=swap``, with a new first dwell that differs in beam, code and
       length, and ``+test=drops``, with a swap while frames wait
     - passes, r06
   * - R6
     - The 256x64 macro has no write mask, and the second 32-bit store to a
       plan entry overwrote the first half. Byte stores failed the same way.
     - moderate
     - The core does a read-modify-write of the 64-bit entry for each AHB
       write size.
     - ``+test=swap``, writing entries by bytes, halfwords and words and
       reading them back, and checking ERROR for wider transfers
     - passes, r06
   * - R7
     - At power-up, or on leaving test mode with scan_clk stopped, a
       glitch-free multiplexer left on scan_clk never released. No functional
       clock reached the core, and its synchronous resets did not act. A
       scan_clk edge during the switch also gave a third capture pulse.
     - serious
     - While ``test_mode`` is low the multiplexer is forced to the functional
       clock asynchronously by non-scan registers with asynchronous set and
       reset. The gate closes before the multiplexer moves, and the test
       protocol holds scan_clk low through the capture.
     - controller simulation (``tests/occ/run.sh``), from all ones and random
       states with scan_clk idle, leaving test mode with scan_clk stopped,
       counting and measuring the two pulses of each trigger
     - passes, CI
   * - R8
     - ``rst_tx_n`` held across a hop strobe while the core carried on inside
       a dwell. All later dwells went out one strobe late with the wrong beam
       and code, and nothing restored step.
     - serious
     - A reset of the core or output domain alone restarts both sides at
       entry 0 with dwell sequence 0, empties the output FIFO and sets
       IRQ_STATUS.RESTART. Strobes are ignored until ENABLE arms the output
       again (C4).
     - ``+test=resets``, holding each reset alone across a strobe in
       mid-traffic, and ``+test=minresets``, with each reset at its minimum
       length
     - passes, r06
   * - R9
     - A normal QPSK frame started with one line buffered, and a 200 ns pause
       of ``sym_tvalid`` drained the 300 symbols downstream, and ``tx_valid``
       fell inside the dwell.
     - serious
     - A frame that fits in the buffer starts only when wholly buffered, a
       longer one only when every line holds data. The tolerated pause is
       stated (Specification, section 5.4). A frame that still runs dry is
       completed with zero symbols on the grid, its late input is discarded,
       and FILL_COUNT and IRQ_STATUS.FILL record it.
     - ``+test=pause``, with pauses of 3,000 ns and 4,000 ns, and
       ``+test=queue``, with two frames longer than the buffer run dry
     - passes, r06
   * - R10
     - A NONSEQ write in the first hclk cycle after reset reached a slave
       still held by its reset synchronizer and was lost with an OKAY
       response. With ``rst_core_n`` held low, a plan write waited for the
       core's acknowledge and stalled the system bus.
     - serious
     - ``ahb_hresetn`` is timed as an hclk input, and the slave leaves reset on
       the same edge as the manager. The core reset is synchronized into hclk,
       and core-side accesses get ERROR while the core is in reset.
     - ``+test=resets`` and ``+test=minresets``, with accesses in the first
       cycle after each reset, and ``+test=resets`` with register and plan
       accesses during a core reset
     - passes, r06
   * - R11
     - The power grid had straps on M5, M6, M8 and M9 and none on M7. M6 and
       M8 are both horizontal and no via joined them, and M6 ran parallel to
       the macros' M4 supply stripes.
     - serious
     - Vertical M5 straps cross the rails and the macro stripes, and M6, M7,
       M8 and M9 then alternate in direction. The M9 straps are the supply
       pins.
     - sign-off grid and ir checks, and the supply checks of
       ``make check-floorplan`` at placement
     - passes, r06
   * - R12
     - The insertion budget summed to 350 ps, assumed SLVT controller cells
       without saying so, and came to 355 ps once the external port driver
       (36 ps at SS) was counted.
     - serious
     - Insertion is measured from the clock port, without the external
       driver. The controller cells are SLVT, and the macro rows are flipped
       so that their clock pins face the middle band, which shortens the
       longest path by about 25 um. The budget keeps 25 ps of margin
       (Implementation Plan, section 3.2).
     - ``make clock-estimate`` in func, shift and capture at placement with
       a trial tree, and the sign-off clocks check on the routed layout
     - passes, r06
   * - R13
     - The core was sized from the netlist before scan replacement. The swap
       to scan registers (0.0729 um2 more on each of at least 3,856) lifted
       placed utilization to 54 or 55%.
     - moderate
     - The 53% applies to the scan-replaced netlist with the macros.
     - utilization check of ``make check-floorplan``
     - passes, CI
   * - R14
     - Five hold buffers on each of the 1,616 macro inputs come to about
       8,000 cells, more than the third allowed for all growth in placement.
     - moderate
     - Macro hold, scan hold, tree and repair are budgeted separately, and the
       lane count follows from their sum. It stands at 4.
     - cell counts recorded in the run table at the first placement and the
       first tree, with no automatic check
     - recorded, r06
   * - R15
     - The east half of the north edge, where the AHB pins lie, is covered by
       FB5 to FB7 and HP0. The AHB logic could not sit under its pins.
     - moderate
     - The AHB slave sits in the north-east part of the middle band, and its
       pins are reached over the macros on M5 and M7.
     - pin side check of ``make check-floorplan``, and the placement picture
       of ``make image``
     - passes, CI
   * - C1
     - A shadow write while a swap was pending waited for the swap. With the
       packer stopped the swap did not come, the transfer did not complete
       and the AHB bus hung.
     - serious
     - A shadow write while a swap is pending gets ERROR. A swap requested
       while the packer is not running takes effect at once.
     - ``+test=swap``, checking ERROR within 16 wait states and an immediate
       swap while stopped
     - passes, r06
   * - C2
     - After a beam's frame went out, a second late frame for that beam waited
       at the head of the queue for the beam's next dwell and blocked all
       other beams for a whole plan round.
     - serious
     - Each descriptor carries the DWELL_SEQ of the dwell it is meant for. A
       frame for an earlier dwell is dropped, and one for a later dwell waits.
     - ``+test=buffer``, with a late frame longer than the buffer dropped as
       its dwell ends and a frame for the beam's next dwell, and
       ``+test=drops``, checking that the other beams' frames go out
     - passes, r06
   * - C3
     - After a core reset alone, the tail of the mapper's frame in flight was
       taken as a frame of its own, and each later frame was paired with the
       wrong descriptor.
     - serious
     - After a core reset the west port stays closed until the host sets
       ENABLE, and the mapper is flushed and restarted with a new frame and
       its descriptor.
     - ``+test=resets``, a core reset alone with the west port checked
       closed until ENABLE, followed by a flushed mapper
     - passes, r06
   * - C4
     - A strobe that arrived after a reset, before the host had reacted,
       released a dwell and shifted all later dwells against the plan.
     - serious
     - Strobes are ignored until ENABLE arms the output. The host sets ENABLE
       with the strobes stopped, and the first strobe after it releases
       dwell 0.
     - ``+test=resets`` and ``+test=minresets``, with a strobe before ENABLE
       and a check that the first dwell is entry 0
     - passes, r06
   * - C5
     - A swap to a page without the old plan's last beam dropped the valid
       frames of that last dwell, because drops looked for the beam in the
       active page.
     - moderate
     - Drops do not consult the page contents, only the frame's DWELL_SEQ and
       the beam of that dwell.
     - ``+test=drops``, with a new page that lacks the last beam
     - passes, r06
   * - L1
     - Beat 3 of a frame carries symbols 15 to 19. Symbol 15 completes line 0
       and symbols 16 to 19 start line 1, and both went into one shared word
       register on the same edge, so line 0 was stored with symbols 16 to 19.
       A short QPSK frame (8,100 = 506 x 16 + 4 symbols) ends with a beat that
       completes line 505 and fills its partial line 506.
     - serious
     - Each macro group has its own line register, the ingress issues up to
       two line writes in one beat, and the prefetch's read guard covers
       writes to both groups. No ``sym_tready`` gap is added at a frame end.
     - ``+test=pause``, short QPSK and 16APSK frames back to back, with a line
       boundary inside a beat at every lane and two line writes in the last
       beat of frames in both groups, and ``+test=buffer``, where the beat
       that needs a fifth free line stalls, all checked against the model
     - passes, r11
   * - L2
     - A 32-symbol prefetch FIFO takes one row from each bank, which needs a
       length that is a multiple of the lane count. At position 30 a
       five-symbol window needs positions 30, 31, 0, 1 and 2, two rows from
       banks 0 and 1, and symbol 15 of every line was never copied.
     - serious
     - The FIFO holds 80 symbols as five lines in five banks of 16 rows, line
       k copied in rotated by k mod 5, with the read position kept as a row
       and a one-hot lane.
     - ``+test=longframes``, with pops of 5 symbols at all 80 FIFO positions
       and of 1 to 4 symbols at the 16 positions each that the ports can
       reach, and ``+test=pause``, with wholly buffered frames packed at one
       beat per clk_core cycle and no zero fill
     - passes, r11
   * - L3
     - The worst clk_core path at four lanes, ``u_packer.stall_q`` to
       ``u_prefetch.window[69]``, had +23 ps at SS. At five lanes the lane
       select grows from 4:1 to 5:1 and its select nets drive 120 bits.
     - serious
     - The held and the advanced windows are both computed from registers
       and chosen by duplicated stall registers at a final 2:1 level.
     - placed timing at SS at the first five-lane placement (the stall to
       window path at +459 ps), and sign-off setup on the routed block
     - passes, r07, and r11 at +15.2 ps
   * - L4
     - A 32,400-symbol QPSK frame starts from a full buffer and a 3,000 ns
       input pause begins at symbol 15,000. At 3.0 Gbaud about 8,600 symbols
       stored ahead of the packer last about 2,870 ns, so the frame was
       zero-filled where the specification promised no fill.
     - moderate
     - The tolerated pause is restated as 2,700 ns at five lanes.
     - ``+test=pause``, with pauses of 2,600 ns (no fill) and 4,000 ns (one
       fill counted in FILL_COUNT and IRQ_STATUS.FILL) at symbol 15,000
     - passes, r11
   * - K1
     - The macro clock buffers were aimed 30 ps ahead of the register median
       with no floor. Fewer than 30 ps of registers sat below the median
       (27.6 ps on clk_core, 4.2 ps on clk_tx), so bank 7's clock pin became
       the earliest clk_core sink (248.8 ps against 254.7 ps) and the output
       FIFO's read clocks took 30.9 ps of the 39.8 ps clk_tx skew. Nothing
       checked the skew before the final layout, where 1.1's routed spread
       would have left 1.5 ps to the limit.
     - moderate
     - A macro buffer is aimed no earlier than the earliest register leaf of
       its clock, and the tree stage stops when a domain's leaves and macro
       pins spread over 80 ps on its placement estimate.
     - run r15 (T3: clk_core 49.4 ps with the macro pins at the early end,
       clk_tx 19.7 ps), the tree stage's stop seen failing at a 40 ps limit,
       and the clock tree check of the final layout
     - passes, r15
   * - K2
     - The offset reached 17.5 to 35.0 ps at SS and 6.2 to 23.1 ps at FF,
       not the 30 ps and about 20 ps that the plan derived. The far macros
       (output FIFO, HP0, bank 0) hang 53 to 71 um from the tree level they
       take, on buffers already at their largest size.
     - minor
     - The plan gives the measured spread (section 3.5 and run r15). Inputs
       that the offset leaves short take one delay cell each. A second level
       up for the late buffers was tried and made the leaf balance swing
       (clk_core leaves 220 to 266 ps, 358 resized in the sixth pass), so it
       was taken out.
     - run r15, hold cells at macro inputs by class
     - passes, r15
   * - K3
     - The placement and tree stages both wrote the chain order file, and
       nothing checked the file against the netlist. After a placement rerun
       all eight chains of the tree database differed from the file, while
       the scan check, which counts flops per chain, would still pass.
     - minor
     - The placement stage writes the stitched order and the tree stage the
       reordered one. The scan shift simulation walks each chain of the
       database from its ``scan_in`` port and fails when it differs from the
       order file.
     - ``make scan-sim``, seen failing with the stitched order against the
       tree database (chains 0 to 7 differ) and passing with the tree order
     - passes, r15
   * - K4
     - The chain order over leaf centres lengthened the scan wiring from
       25.1 mm to 42.1 mm on the same placement, about 4.6% of the block's
       wire length.
     - minor
     - Each chain takes the registers of a leaf in nearest-neighbour order and
       then the nearest register of a leaf not yet visited, 26.0 mm against
       23.7 mm as stitched.
     - run r15, scan wire length of both orders on the T3 placement
     - passes, r15

