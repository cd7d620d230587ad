.. ============================================================================
.. interface.rst    ports, registers and their timing
.. ============================================================================

=================================
sfrm Superframe Framer: Interface
=================================

1 Design
========

sfrm has four interfaces, one on each edge and each in its own clock domain.
The west port takes frames and their descriptors on clk_core. The east port
passes symbols to the pulse shaper on clk_tx and starts each dwell on a hop
strobe. The north port is an AHB-Lite slave on hclk that holds the registers
and the hopping plan. The south pins carry scan and test control. The content
of the symbol stream (grid, headers, scrambling, packing and drop rules) is
given in the Specification, sections 3 to 5, and the port list in its
section 2.1.

This document describes releases 1.1 and 1.2, which have the same function.
Their only change from release 1.0 is the SWAP_DONE interrupt bit (sections
5.2, 6 and 7), and text that changed is marked (1.1). Ports and their timing
are those of 1.0.

Ports are sampled or driven on the rising edge of their clock, except the
clocks and the two asynchronous resets. Each output is driven from a register
in the output's domain, and no output depends combinationally on an input.

1.1 Outputs in reset
--------------------

The outputs hold the values below while the logic behind them is in reset.
They reach these values within the minimum reset length of the Specification,
section 8.1.

==================================  ===============  ===============================
Outputs                             Value            Reset that holds them
==================================  ===============  ===============================
``sym_tready``, ``desc_ready``      0                ``rst_core_n``
``tx_valid``, ``tx_dwell``          0                ``rst_core_n``, ``rst_tx_n``
``tx_data``, ``tx_keep``            0                ``rst_core_n``, ``rst_tx_n``
``ahb_hreadyout``                   1                ``ahb_hresetn``
``ahb_hresp``                       0 (OKAY)         ``ahb_hresetn``
``ahb_irq``                         0                ``ahb_hresetn``, ``rst_core_n``
``scan_out``                        0 in the RTL     none
==================================  ===============  ===============================

Once a core reset has ended ``ahb_irq`` rises, because IRQ_STATUS.RESTART and
IRQ_ENABLE.RESTART both reset to 1. In the scan-inserted netlist ``scan_out``
carries the last register of each chain and has a meaning only in shift mode.

2 West port
===========

2.1 Transfers
-------------

A beat is transferred on a rising clk_core edge at which ``sym_tvalid`` and
``sym_tready`` are both high. A descriptor is transferred in the same way on
``desc_valid`` and ``desc_ready``. The source follows the AXI4-Stream rules.
Once valid is high it stays high, with data and ``sym_tlast`` unchanged, until
the transfer, and valid does not wait for ready. The block's ready outputs do
not wait for valid either. A beat holds five symbols in the format of the
Specification, section 1.

The ready outputs are low under the conditions below. Each store closes only
the port that feeds it.

==========================================  ==============  ==============
Condition                                   ``sym_tready``  ``desc_ready``
==========================================  ==============  ==============
core in reset                               0               0
CTRL.ENABLE low                             0               0
no free buffer line for the beat            0               not affected
frame at the port has no queued descriptor  0               not affected
descriptor queue holds 48 entries           not affected    0
==========================================  ==============  ==============

From an empty buffer the port accepts a beat in each cycle until the buffer
or the queue fills (sustained workload figure ``sym_beats_per_cycle``, target
1.0). The buffer holds 8,192 symbols in 512 lines of 16, and each frame starts
on a new line.

2.2 Frames and descriptors
--------------------------

Descriptor k belongs to the k-th frame, which is ended by the k-th
``sym_tlast`` since the west port was opened after a core reset. A frame's
first beat is accepted only once its descriptor is in the queue, so the mapper
must send each descriptor no later than the first beat of its frame. Later
descriptors may run ahead of the symbols by up to the queue's 48 entries. The frame's payload is P = 90 S symbols, with S from the
descriptor (Specification, section 4.1).

Input beyond the first P symbols of a frame, up to ``sym_tlast``, is accepted
and discarded. A frame whose
``sym_tlast`` comes before P symbols is zero-filled to P when it is packed,
and is counted once in FILL_COUNT with IRQ_STATUS.FILL.

When a frame is dropped, the beats of that frame still to come are accepted
and discarded, up to and including its ``sym_tlast``. The beat after it
starts the next frame. The ready conditions of section 2.1 apply to discarded
beats as well.

2.3 After a reset
-----------------

After a core reset the port is closed until the host sets ENABLE. The mapper
must be flushed while the port is closed, so that the first beat after ENABLE
starts frame 0 and the first descriptor is descriptor 0. After a reset of the
output domain alone the port closes with ENABLE, but queued descriptors,
buffered frames and the frame boundaries are kept, and the mapper resumes where
it stopped. Queued frames keep their DWELL_SEQ, which is then compared with
sequence numbers counted from 0 again.

3 East port
===========

3.1 Beats
---------

``tx_valid`` is high for each beat of a dwell. The first beat of a dwell has
``tx_dwell`` high. ``tx_keep`` is all ones except in the last beat of a dwell
whose symbol count is not a multiple of 5, where the empty lanes have
``tx_keep`` low and zero data. When ``tx_valid`` is low, ``tx_data``,
``tx_keep`` and ``tx_dwell`` are zero. The pulse shaper gives no backpressure.

Inside a dwell ``tx_valid`` is high in each cycle, unless the output FIFO
underruns (section 3.3). After the last beat of a dwell, ``tx_valid`` stays
low until the next dwell starts. Over the dwells of a run the port gives one
beat per clk_tx cycle (sustained workload figure ``tx_beats_per_cycle``,
target 1.0).

3.2 Hop strobe
--------------

A strobe is a clk_tx cycle in which ``hop_strobe`` is high after a cycle in
which it was low. Consecutive strobes therefore need at least one low cycle
between them. The output stage holds each dwell's first beat until a strobe
starts the dwell.

The hop latency is counted in clk_tx edges. If the strobe is sampled at edge
n and the dwell's first beat is launched by edge n + k, the hop latency is k.
It is at most 8 when the first beat is ready, and the block gives 2. The
testbench's figure ``hop_latency_cycles``, printed by every run that hops,
counts to the edge after the launch, at which the pulse shaper takes the
beat, so it reads k + 1 (3).

The outcome of a strobe is given below. The output is armed when ENABLE is set
and disarmed by a restart or a reset (section 5.2).

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Strobe arrives
     - Outcome
   * - armed, between dwells, first beat ready
     - the dwell starts within the latency
   * - armed, between dwells, first beat not ready
     - the dwell starts when the beat arrives, UNDER_COUNT and
       IRQ_STATUS.UNDERRUN
   * - armed, inside a dwell
     - ignored, IRQ_STATUS.EARLY
   * - armed, after the strobe that starts a dwell and before its first beat
       (a late start included)
     - ignored, IRQ_STATUS.EARLY
   * - not armed, or while the output side is in reset
     - ignored, no event

A strobe in the cycle that presents a dwell's last beat, or later, is between
dwells. A strobe one or two cycles before that cycle may be taken either as
inside the dwell or as between dwells, and the order is free. Earlier strobes
are inside the dwell.

The host sets ENABLE with the strobes stopped, and the first strobe after the
output is armed (STATUS.ARMED reads 1) releases dwell 0.

3.3 Underrun
------------

If the output FIFO holds no beat when a dwell needs its next one,
``tx_valid`` is low until the beat arrives, and the beat is then sent. Each
such gap, of one or more cycles, counts once in UNDER_COUNT and sets
IRQ_STATUS.UNDERRUN. A dwell cut short by a restart is not counted.

4 Host interface
================

4.1 Transfers
-------------

The slave takes a transfer when ``ahb_hsel``, ``ahb_hready`` and
``ahb_htrans[1]`` are high. NONSEQ and SEQ transfers are treated alike.
IDLE and BUSY transfers, and cycles without ``ahb_hsel``, get an OKAY
response without wait states. ``ahb_hburst`` and ``ahb_hprot`` are ignored.
Byte lanes are little-endian, with the byte at address A on bits 8(A mod 4) + 7
to 8(A mod 4) of ``ahb_hwdata`` and ``ahb_hrdata``.

The hclk-side registers (ID and HSTATUS) answer without wait states. A
core-side access crosses into clk_core and back by a request and acknowledge
handshake and holds ``ahb_hreadyout`` low meanwhile, for at most 16 wait
states. A core-side write has taken effect in the core before its OKAY
response, and a following read returns the new state. ``ahb_hrdata`` is valid
in the last cycle of a read with an OKAY response.

An ERROR response takes the two cycles that AHB-Lite requires, the first with
``ahb_hresp`` high and ``ahb_hreadyout`` low, the second with both high. A
transfer that gets ERROR changes nothing, except in the reset cases of
section 7. The conditions for ERROR are below. Errors answered from the hclk
side come without wait states.

=====================================================  ==================
Transfer                                               Answered from
=====================================================  ==================
address outside the map of section 5.1                 hclk
``ahb_hsize`` wider than a word, at any address        hclk
transfer not aligned to its size                       hclk
register access that is not a word                     hclk
write to ID, HSTATUS or a read-only core register      hclk
write to the active page                               hclk
write to the shadow page while a swap is pending       core
any core-side access while the core is in reset        hclk
=====================================================  ==================

4.2 Interrupt
-------------

``ahb_irq`` is a level, high while any of bits 0 to 5 of IRQ_STATUS AND
IRQ_ENABLE is 1 (bits 0 to 4 in 1.0).
It follows a change of either register within 4 hclk cycles, so it can stay
high for that time after the OKAY response of the write that clears the last
bit.

5 Registers
===========

5.1 Address map
---------------

The address map is given below. Any other address gets ERROR.

===============  ======  ======  ===========================================
Address          Side    Access  Contents
===============  ======  ======  ===========================================
0x0000           hclk    RO      ID, 0x5346524D
0x0004           hclk    RO      HSTATUS, bit 0 is 1 while the core is in reset
0x0010-0x0034    core    mixed   registers of section 5.2
0x1000-0x17FF    core    RW      shadow plan page
0x1800-0x1FFF    core    RO      active plan page
===============  ======  ======  ===========================================

HSTATUS bit 0 rises within 4 hclk cycles of ``rst_core_n`` falling and falls
once the core has left reset. A core-side access is served normally from the
time HSTATUS bit 0 reads 0.

5.2 Core registers
------------------

The core registers are listed below. They reset with the core only. Reserved
bits read 0 and ignore writes.

=======  ===========  ======  =====  ===============================================
Offset   Name         Access  Reset  Fields
=======  ===========  ======  =====  ===============================================
0x0010   CTRL         RW      0x00   0 ENABLE, 1 SWAP
0x0014   STATUS       RO      0x00   0 RUNNING, 1 SWAP_PENDING, 2 ACTIVE_PAGE, 3 ARMED
0x0018   IRQ_STATUS   W1C     0x04   0 DROP, 1 FILL, 2 RESTART, 3 UNDERRUN, 4 EARLY, 5 SWAP_DONE (1.1)
0x001C   IRQ_ENABLE   RW      0x04   bits as IRQ_STATUS, 5 SWAP_DONE (1.1)
0x0020   DROP_COUNT   RO      0      15:0 frames dropped, saturating
0x0024   FILL_COUNT   RO      0      15:0 frames zero-filled, saturating
0x0028   UNDER_COUNT  RO      0      15:0 underruns and late starts, saturating
0x002C   SF_CONFIG    RW      0      7:0 SOSF row R, 11:8 format indicator F
0x0030   SF_COUNT     RO      0      15:0 superframes started, wrapping
0x0034   DWELL_SEQ    RO      0      7:0 sequence number of the dwell being packed
=======  ===========  ======  =====  ===============================================

The fields behave as follows.

* CTRL.ENABLE set starts the packer at the plan's entry 0 if it is not
  running, opens the west port and arms the output. Cleared, it closes the
  west port only. A restart clears it, and it stays 0 while the output domain
  is in reset, so a write of 1 then has no effect. The host reads CTRL back
  to confirm it.
* CTRL.SWAP written 1 requests a page swap, and written 0 has no effect. It
  reads 1 while the swap is pending. A request while a swap is pending adds
  nothing. A write that sets ENABLE and SWAP while the packer is stopped swaps
  first, so the packer starts at entry 0 of the new active page.
* STATUS.RUNNING is 1 from the start of the packer to the next restart or core
  reset. STATUS.ACTIVE_PAGE is 0 after a core reset and changes at each swap.
  STATUS.ARMED is the output's armed state in clk_tx, synchronized into
  clk_core, so it reads 1 only once the output is armed.
* IRQ_STATUS bits are set by their events and cleared by writing 1. DROP,
  FILL and UNDERRUN go with their counters. RESTART is set by a restart and by
  a core reset. EARLY is set by a strobe inside a dwell and has no counter.
* IRQ_STATUS.SWAP_DONE (1.1) is set in the clk_core cycle in which a swap
  takes effect, the cycle in which STATUS.ACTIVE_PAGE changes and
  SWAP_PENDING falls. A swap requested while the packer is stopped sets it
  before the OKAY response of the CTRL write. SWAP_DONE and its enable reset
  to 0, so the reset values of both registers stay 0x04. To change the plan
  the host writes the shadow page, sets CTRL.SWAP and waits for ``ahb_irq``
  with IRQ_ENABLE.SWAP_DONE set. It then clears SWAP_DONE before it writes the
  next page. Polling SWAP_PENDING, as in 1.0, still works.
* The counters change only with their events and clear only with a core
  reset. A saturated counter stays at 0xFFFF while its events still set their
  IRQ bit.
* SF_CONFIG is read at the start of each superframe header, so a write takes
  effect at the next header and does not change one in progress.

5.3 Plan pages
--------------

The plan is held in two pages of 256 entries. The shadow window shows the page
that is not active. Entry e lies at byte offset 8e in its window, bits 31:0 at
the lower word and bits 63:32 at the upper. Byte, halfword and word transfers
read and write the addressed bytes only. The entry fields are below.

======  ===========  ====================================================
Bits    Field        Meaning
======  ===========  ====================================================
7:0     BEAM         beam number
25:8    CODE         Gold code index n, 262,143 acting as 0
41:26   UNITS        dwell length in CUs, values below 4 taken as 4
42      LAST         the plan returns to entry 0 after this entry
63:43   reserved     stored and read back
======  ===========  ====================================================

Entries read back as written, UNITS below 4 included. The plan runs from entry
0 to the first entry with LAST set, or to entry 255, and repeats. A swap
requested while the packer is stopped takes effect before the OKAY response
of the CTRL write. Otherwise it takes effect when the packer fetches entry 0,
so the new page's first dwell follows the old page's last. The packer fetches
each dwell one dwell ahead of its start. Plan contents are kept through all
resets and are undefined after power-up.

6 Resets
========

The minimum length of each reset is given in the Specification, section 8.1.
All clocks must run while a reset is held. What each reset alone does at the
ports is given below.

=================  ========================  ===========================  ===========================
Reset              West port                 East port                    North port
=================  ========================  ===========================  ===========================
``rst_core_n``     closed until ENABLE,      cleared and disarmed,        core-side access gets
                   mapper flushed            strobes ignored              ERROR, IRQ RESTART set
``rst_tx_n``       closed, ENABLE cleared,   cleared and disarmed,        IRQ RESTART set, no effect
                   frames kept               strobes ignored              on transfers
``ahb_hresetn``    runs on                   runs on                      slave idle, ``ahb_irq`` 0
=================  ========================  ===========================  ===========================

``ahb_hresetn`` is sampled on hclk like the other AHB inputs, without a
synchronizer, so the slave takes a transfer in the first hclk cycle after the
manager leaves reset. A restart (Specification, section 8.3) drops the frame
being packed, which counts in DROP_COUNT, and cuts the dwell on the east port.

After a core reset the host proceeds as follows.

1. Wait until HSTATUS bit 0 reads 0.
2. Write the plan into the shadow page, then SF_CONFIG and IRQ_ENABLE.
3. Request a swap, which takes effect at once because the packer is stopped
   and sets IRQ_STATUS.SWAP_DONE (1.1).
4. Clear IRQ_STATUS.RESTART and SWAP_DONE.
5. Have the mapper flushed, stop the strobes, set ENABLE and read it back.
6. Start the strobes once STATUS.ARMED reads 1, and restart the mapper with
   frames for dwell 0 onwards.

After a reset of the output domain alone, steps 4 to 6 apply without the
flush, since the plan, the registers and the queued frames are kept.

7 Requests that meet
====================

Requests from different ports, or from a port and the core's own logic, can
meet on one register, plan entry or crossing between clocks. The outcome of
each such case is given below, as seen at the ports and in the registers.
Where the order is free, either outcome may be seen and both are correct.
Where a case is defined to the clk_core cycle, the host cannot place an
access in a given cycle, so it sees the order as free, but the outcome of
each order is fixed.

7.1 Plan pages
--------------

The two plan pages share one access per clk_core cycle between the dwell
fetch and host accesses. The fetch reads the active page, and host writes
reach the shadow page only. The cases are below.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - AHB write to a plan entry in the cycle that the packer fetches it
     - The written entry is in the shadow page and the fetched one in the
       active page, so the fetch reads its entry unchanged. The fetch takes
       the cycle and the write the next, within the wait states of section
       4.1, and the entry reads back as written. Once a swap is pending the
       fetch of entry 0 may read the shadow page, but a shadow write then
       gets ERROR, so the two never meet on one entry.
   * - AHB read of the active page in the cycle of the fetch
     - Both are served. The fetch goes first and the read a cycle later, and
       the read returns the entry.
   * - Shadow write while a swap is pending
     - ERROR, and the entry is unchanged. Shadow reads are served.
   * - Shadow read while a pending swap takes effect
     - The order is free. The read returns the entry from the page that was
       shadow before or after the swap. STATUS.ACTIVE_PAGE read afterwards
       tells which, once SWAP_PENDING reads 0.
   * - Swap request during a fetch
     - The swap is taken by the first fetch of entry 0 that the packer
       issues two or more clk_core cycles after the CTRL write reached the
       core. A request that reaches the core in the cycle of a fetch of entry
       0, or in the cycle before it, waits for the next fetch of entry 0, a
       plan round later, so the new page's first dwell follows the old
       page's last dwell of that round. STATUS.SWAP_PENDING reads 1 until the
       swap is taken.
   * - Swap request while the packer is stopped
     - The swap takes effect at once, before the OKAY response, and the first
       dwell after ENABLE comes from the new page.
   * - Second swap request while one is pending (1.1)
     - A CTRL write that reaches the core before the clk_core cycle in which
       the pending swap takes effect adds nothing. The swap takes effect once,
       ACTIVE_PAGE changes once and SWAP_DONE is set once. A write that
       reaches the core in that cycle or later requests a new swap, although
       SWAP_PENDING can still read 1 in that cycle. The new swap is taken at
       the next fetch of entry 0, a plan round later, exchanges the pages
       again and sets SWAP_DONE again, so each swap is reported. This is the
       behaviour of 1.0, which 1.0's text did not state to the cycle.

7.2 Registers and counters
--------------------------

Host writes and reads meet events of the core and of the output side in the
core registers. The cases are below.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - W1C of an IRQ bit in the clk_core cycle of a new event for it
     - The event wins and the bit stays 1. Counters count the event.
   * - W1C of SWAP_DONE in the clk_core cycle in which a swap takes effect
       (1.1)
     - The set wins and SWAP_DONE stays 1, so no swap goes unreported. A W1C
       that reaches the core in a later cycle clears it, and one in an earlier
       cycle has nothing to clear.
   * - Read of a counter in the cycle that it counts
     - The read returns the count before the event, and the next read
       returns it after. Successive reads of DROP_COUNT, FILL_COUNT and
       UNDER_COUNT never fall between core resets.
   * - Counter at 0xFFFF and a new event
     - The counter stays at 0xFFFF, and the IRQ bit is set.
   * - CTRL write in the same clk_core cycle as a restart
     - The restart wins for ENABLE, which reads 0 afterwards. A SWAP request in
       that write stands, and takes effect at once because the packer has
       stopped.
   * - ENABLE written 1 while the output domain is in reset
     - The write has no effect and ENABLE reads 0. The host sets it again
       once the reset has ended, and dwell 0 is then the first dwell
       released.
   * - ENABLE written, 0 or 1, as a hop strobe arrives at an armed output
     - The output stays armed and the strobe is taken as it would be
       without the write. A write of 0 closes the west port only.

7.3 East port
-------------

The output stage takes hop strobes against its own dwell state and against
arming by ENABLE. The cases are below.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Strobe near the end of a dwell
     - In the cycle of the last beat or later, it starts the next dwell. One
       or two cycles earlier the order is free (section 3.2).
   * - Strobe in the first clk_tx cycle after arming
     - The output is armed from the first clk_tx cycle in which it sees
       ENABLE. A strobe seen in that cycle or later starts dwell 0, and one
       seen earlier is ignored and raises no event. At the ports the order is
       free for a strobe that arrives before the OKAY response of the ENABLE
       write, and a strobe after that response is taken. A strobe taken
       before dwell 0's first beat has reached the output stage is a late
       start, counted in UNDER_COUNT and IRQ_STATUS.UNDERRUN, and dwell 0
       starts when the beat arrives. This is why the host starts the strobes
       once STATUS.ARMED reads 1.

7.4 West port
-------------

The descriptor queue takes new descriptors while the packer sends and drops
the frames at its head. The cases are below.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Drop against a late input beat of the same frame
     - All beats of the dropped frame are discarded, whether they arrive
       before, in or after the cycle of the drop, up to and including its
       ``sym_tlast``. No beat of the next frame is discarded.
   * - Descriptor and its frame's symbols in either order
     - The order is free. Pairing is by position in the two streams, and the
       frame can become eligible only once its descriptor and its input (or a
       full buffer, for P over 8,192) are both present.
   * - A drop and a new descriptor in one clk_core cycle
     - Both take effect. The new descriptor joins the queue behind the
       others and pairs with the next frame of the stream, and DROP_COUNT
       counts the drop once. The dropped frame's entry is freed once its
       input has ended, so a full queue opens ``desc_ready`` only then.
   * - A full queue while its head frame is sent
     - A sent frame's entry is freed once its payload has been read from the
       buffer and its input has ended, so a full queue opens ``desc_ready``
       only then.
   * - ENABLE cleared while frames are queued
     - Only the west port closes. The packer keeps running and the output
       stays armed, so buffered frames go out in their dwells and dummy
       frames fill the rest. A frame whose input was cut short waits for the
       rest of it, is zero-filled if it has started, or is dropped once its
       dwell has passed.

7.5 Resets during crossings
---------------------------

A reset of one domain can fall at any step of a transfer between two clocks.
The transfers are the host access handshake (hclk and clk_core), the output
FIFO and the dwell start (clk_core and clk_tx), ENABLE and ARMED, and the
UNDERRUN and EARLY events (clk_tx to clk_core). The outcomes are below.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - ``rst_core_n`` during a core-side AHB access
     - The access ends with ERROR, or with OKAY if the core completed it
       before the reset reached it. An OKAY read carries the word that the
       core read, and a write that the core refused, such as a shadow write
       while a swap is pending, ends with ERROR. The bus does not wait for
       the reset to end.
       A plan write that ends with ERROR may or may not have been written, so
       the host writes it again.
   * - ``ahb_hresetn`` during a core-side access
     - The access completes in the core and its response is lost. The next
       core-side access is served normally, within the 16 wait states of
       section 4.1, after the earlier one has finished in the core.
   * - ``rst_tx_n`` during an AHB access
     - No effect on the access. IRQ_STATUS.RESTART is set and ENABLE cleared.
   * - ``rst_tx_n`` while a dwell starts, beats cross or an event crosses
     - The dwell at the port is cut and the output FIFO empties. RESTART is
       set and the counters keep their values. An EARLY or UNDERRUN event
       raised before the reset counts if it reached the core before the
       reset did, and is lost otherwise. Nothing of the old dwell leaves the
       port after the restart.
   * - Swap that takes effect in the cycle of a restart after ``rst_tx_n``
       (1.1)
     - The swap takes effect exactly once and SWAP_DONE is set with RESTART.
       A swap still pending when the restart comes takes effect as soon as
       the packer has stopped, within 4 clk_core cycles of the restart, so
       the first dwell after ENABLE is entry 0 of the new active page.
   * - ``rst_core_n`` while a swap is pending (1.1)
     - The swap is discarded and SWAP_DONE is not set. ACTIVE_PAGE reads 0,
       IRQ_STATUS and IRQ_ENABLE read 0x04, and the plan contents are kept.
       The host requests the swap again as part of the start-up of section
       6.
   * - ``rst_core_n`` while a dwell starts, beats cross or an event crosses
     - The core registers clear, and no event raised before or during the
       reset shows afterwards: IRQ_STATUS reads 0x04 and every counter 0.
       The output side restarts as for ``rst_tx_n``.
   * - ``rst_tx_n`` as ENABLE crosses into clk_tx
     - ENABLE reads 0 and the output stays disarmed, unless the write reached
       the core after the reset had ended there. Then ENABLE reads 1, the
       output arms and the packer runs, as after any ENABLE.

8 Test pins
===========

In functional operation ``test_mode``, ``scan_en`` and ``test_at_speed`` must
be held low, and ``scan_in`` is ignored. The test modes and the capture
protocol are given in the Specification, section 9, and in the Integration
Notes, section 6.
