.. ============================================================================
.. specification.rst    sfrm superframe framer specification
.. ============================================================================

=====================================
sfrm Superframe Framer: Specification
=====================================

1 Design
========

sfrm is the superframe framer of one carrier chain in a beam-hopping gateway
modulator. It accepts coded and mapped frames with their descriptors at the
west edge, buffers them, and packs them with superframe headers, PL headers,
pilot blocks and dummy frames into DVB-S2X superframes of 612,540 symbols. Each
dwell of the hopping plan is scrambled with its beam's Gold code and passed to
the output clock domain, which starts the dwell on a hop strobe. The chip
places the block eight times, once for each carrier chain.

The lane count ``LANES`` (L) sets the width of the data path. It is 5 in this
implementation. The core moves L symbols per clk_core cycle (5.0 Gsym/s at
1.0 GHz) and the output emits L symbols per clk_tx cycle (3.0 Gbaud at
600 MHz), so the core can fill the output 1.67 times faster than it drains.

This specification describes releases 1.1 and 1.2, which have the same
function. They differ from release 1.0 only in
the SWAP_DONE interrupt (IRQ_STATUS and IRQ_ENABLE bit 5, sections 7.3 and
7.4), which tells the host that a page swap has taken effect, so that it no
longer polls STATUS.SWAP_PENDING. Text that changed from 1.0 is marked (1.1).

A symbol is 24 bits, with I in bits 11:0 and Q in bits 23:12, both two's
complement. Lane 0 of a beat holds the earliest symbol and sits in the low bits
of a bus. Generated symbols (headers and pilots) use the amplitude A = 1448,
which is 2047 divided by the square root of 2, rounded.

2 Interfaces
============

2.1 Ports
---------

The ports are listed below by edge. Widths are for L lanes.

======  ======================  =====  =====  =========  ==================================================
Edge    Port                    Dir    Width  Clock      Function
======  ======================  =====  =====  =========  ==================================================
West    ``clk_core``            in     1                 core clock, 1.0 GHz
West    ``rst_core_n``          in     1      async      core domain reset, active low
West    ``sym_tdata``           in     24L    clk_core   L symbols, lane 0 in bits 23:0
West    ``sym_tvalid``          in     1      clk_core   AXI4-Stream valid
West    ``sym_tlast``           in     1      clk_core   last beat of a frame
West    ``sym_tready``          out    1      clk_core   AXI4-Stream ready
West    ``desc_data``           in     32     clk_core   frame descriptor (section 4.1)
West    ``desc_valid``          in     1      clk_core   descriptor valid
West    ``desc_ready``          out    1      clk_core   descriptor ready
East    ``clk_tx``              in     1                 output clock, 600 MHz
East    ``rst_tx_n``            in     1      async      output domain reset, active low
East    ``tx_data``             out    24L    clk_tx     L symbols to the pulse shaper
East    ``tx_valid``            out    1      clk_tx     beat valid
East    ``tx_dwell``            out    1      clk_tx     first beat of a dwell
East    ``tx_keep``             out    L      clk_tx     lanes that carry a symbol
East    ``hop_strobe``          in     1      clk_tx     start of the next dwell
North   ``hclk``                in     1                 AHB clock, 250 MHz
North   ``ahb_hresetn``         in     1      hclk       AHB domain reset, active low
North   ``ahb_hsel``            in     1      hclk       slave select
North   ``ahb_haddr``           in     16     hclk       byte address
North   ``ahb_htrans``          in     2      hclk       transfer type
North   ``ahb_hwrite``          in     1      hclk       write
North   ``ahb_hsize``           in     3      hclk       transfer size
North   ``ahb_hburst``          in     3      hclk       burst type, not used
North   ``ahb_hprot``           in     4      hclk       protection, not used
North   ``ahb_hwdata``          in     32     hclk       write data
North   ``ahb_hready``          in     1      hclk       bus ready
North   ``ahb_hrdata``          out    32     hclk       read data
North   ``ahb_hreadyout``       out    1      hclk       slave ready
North   ``ahb_hresp``           out    1      hclk       error response
North   ``ahb_irq``             out    1      hclk       level interrupt
South   ``scan_clk``            in     1                 scan shift clock, 100 MHz
South   ``scan_en``             in     1      scan_clk   scan enable
South   ``test_mode``           in     1      scan_clk   test mode
South   ``test_at_speed``       in     1      scan_clk   at-speed capture
South   ``scan_in``             in     8      scan_clk   scan chain inputs
South   ``scan_out``            out    8      scan_clk   scan chain outputs
======  ======================  =====  =====  =========  ==================================================

The scan ports are present in the RTL. ``scan_out`` is driven low there, and
the chains are stitched after placement (section 9).

2.2 Clocks
----------

The block has four clocks, listed below with their frequencies.

============  ==========  ======================================  ===========
Clock         Frequency   Path to the registers                   Relation
============  ==========  ======================================  ===========
clk_core      1.0 GHz     clock controller A                      main
clk_tx        600 MHz     clock controller B                      asynchronous
hclk          250 MHz     hclk test multiplexer                   asynchronous
scan_clk      100 MHz     all three paths, in test modes          shift only
============  ==========  ======================================  ===========

3 Superframe
============

3.1 Grid
--------

A superframe holds 612,540 symbols as 415 blocks. Each block is 16 capacity
units (CU) of 90 symbols followed by a pilot block of 36 symbols, since
612,540 = 415 x (16 x 90 + 36). A superframe therefore holds 6,640 CUs. CU 0
to CU 7 of every superframe carry the 720-symbol superframe header. The other
CUs carry PL frames and dummy frames. Superframes follow one another without a
gap while the block runs.

Every field on the grid is a whole number of CUs, except the pilot blocks. A PL
frame occupies 1 + S CUs, its PL header and S payload slots of 90 symbols. A
dummy frame occupies one CU, a PL header with the dummy PLS code and no slots.
A frame's payload continues across a pilot block, which interrupts it at the
CU boundary where the pilot falls.

3.2 Dwells
----------

The hopping plan divides the symbol stream into dwells. A dwell of N units
covers N consecutive CUs and every pilot block that follows one of them. A
dwell's first symbol is the first symbol of a CU. Dwells and superframes are
independent, so a dwell may begin anywhere in a superframe and may span
superframe boundaries. The shortest dwell is 4 CUs. A plan entry with a
smaller length is taken as 4.

A dwell whose symbol count is not a multiple of L ends inside a beat. That beat
is completed with empty lanes, whose ``tx_keep`` bits are low and whose data
is zero, and the next dwell starts in lane 0 of the next beat. Every dwell
carries a dwell sequence number, counted modulo 256 from 0 for the first dwell
after a restart (section 8.3).

3.3 PL header
-------------

The PL header is 90 symbols, 26 for the start-of-frame field (SOF) and 64 for
the PLS field. The header bits h(0) to h(89) are formed as follows.

* h(0) to h(25) are the 26 bits of 0x18D2E82, most significant bit first, so
  h(0) is 0.
* The PLS code is seven bits b1 to b7: b1 to b5 are the MODCOD (b1 the most
  significant), b6 is the short-frame bit and b7 the pilot bit. The dummy PLS
  code is all zeros.
* For k = 0 to 31, y(k) = b1.k0 + b2.k1 + b3.k2 + b4.k3 + b5.k4 + b6 modulo 2,
  where kj is bit j of k. This is the first-order Reed-Muller (32,6) code of
  EN 302 307-1, section 5.5.2.4.
* c(2k) = y(k) and c(2k+1) = y(k) + b7 modulo 2.
* h(26+j) = c(j) + s(j) modulo 2, where s(0) to s(63) are the bits of
  0x719D83C953422DFA, most significant bit first.

Header bits are mapped to pi/2-BPSK by index m. For even m, I = Q = A(1 - 2h).
For odd m, I = -A(1 - 2h) and Q = A(1 - 2h). PL headers are not scrambled.

3.4 Superframe header
---------------------

The superframe header is 720 symbols built from the row index R and the format
indicator F of the SF_CONFIG register (section 7.3). With w(k) the parity of
the bitwise AND of R and k, the bits are:

* h(m) = w(m) for m = 0 to 255;
* h(m) = h(m - 256) for m = 256 to 269, completing the 270-symbol start of
  superframe;
* h(m) = F[k mod 4] + w(k mod 256) modulo 2, with k = m - 270, for m = 270 to
  719.

They are mapped to pi/2-BPSK as in section 3.3, with m counted from the first
symbol of the header. The superframe header is not scrambled.

3.5 Pilot blocks
----------------

Each pilot block holds 36 symbols with I = Q = A before scrambling.

3.6 Scrambling
--------------

Each dwell is scrambled with the Gold sequence of its code index n (0 to
262,142) from the plan. The sequences are those of EN 302 307-1, section 5.5.4.

* x(0) = 1, x(1) to x(17) = 0, and x(i+18) = x(i+7) + x(i) modulo 2.
* y(0) to y(17) = 1, and y(i+18) = y(i+10) + y(i+7) + y(i+5) + y(i) modulo 2.
* z(i) = x(i + n) + y(i) modulo 2, and R(i) = 2 z(i + 131,072) + z(i).

The x sequence repeats every 262,143 symbols, so a CODE of 262,143 acts as 0.

The index i is 0 at the dwell's first symbol and advances by one for every
symbol of the dwell, whether it is scrambled or not. Payload, zero-fill and
pilot symbols are multiplied by j to the power R(i): R = 0 passes (I, Q),
1 gives (-Q, I), 2 gives (-I, -Q) and 3 gives (Q, -I). Negation saturates, so
that -(-2048) is 2047. Header symbols pass unchanged. Empty lanes are not
symbols and do not advance i.

4 Input
=======

4.1 Descriptor
--------------

Each frame is announced by one 32-bit descriptor on ``desc_data``. The fields
are given below.

======  ============  ==========================================================
Bits    Field         Meaning
======  ============  ==========================================================
4:0     MODCOD        DVB-S2 MODCOD, 1 to 28; 0 and 29 to 31 are invalid
5       SHORT         1 for a short frame (16,200 bits), 0 for normal (64,800)
6       PILOTS        pilot bit of the PLS code (b7)
14:7    BEAM          beam number of the frame's dwell
15      reserved      ignored
23:16   DWELL_SEQ     dwell sequence number of the dwell the frame is meant for
31:24   reserved      ignored
======  ============  ==========================================================

The number of payload slots S follows from the MODCOD and SHORT, as below.

============  ==========  ================  ================
MODCOD        Mapping     S, normal frame   S, short frame
============  ==========  ================  ================
1 to 11       QPSK        360               90
12 to 17      8PSK        240               60
18 to 23      16APSK      180               45
24 to 28      32APSK      144               36
============  ==========  ================  ================

The frame's payload is P = 90 S symbols.

4.2 Symbol stream
-----------------

Frames arrive on the AXI4-Stream port in the order of their descriptors, one
frame per ``sym_tlast``. Descriptor k belongs to the k-th frame of the stream.
Every beat carries L symbols. A payload of P = 90 S symbols fills exactly
P / 5 beats, so a frame needs no padding. A source that sends more beats
before ``sym_tlast`` sends input beyond P, which is discarded.

A transfer takes place on a rising clk_core edge with valid and ready both
high. ``sym_tready`` and ``desc_ready`` are low while the core is in reset and
while CTRL.ENABLE is low. Otherwise ``desc_ready`` is low only while the
descriptor queue (48 entries) is full, and ``sym_tready`` is low while the
frame buffer (8,192 symbols) is full or while the frame at the port has no
descriptor in the queue yet. A mapper must therefore send each descriptor no
later than the first beat of its frame. Each frame starts on a new 16-symbol
line of the buffer, so a frame takes ceil(P / 16) lines of the 512, and a
frame with an invalid MODCOD takes none.

A frame whose input ends before P symbols is zero-filled to P (section 5.4).
Input beyond P symbols, up to ``sym_tlast``, is accepted and discarded.

5 Packing
=========

5.1 Field decisions
-------------------

At each field boundary outside the superframe header and the pilot blocks,
the packer starts a PL frame for the head descriptor if it is eligible, and a
dummy frame otherwise. The current dwell is the dwell in which the new field
begins. The decision is evaluated again in every cycle and frozen 2L
symbols before the boundary, so a frame that becomes eligible during the
current field is never displaced by a dummy.

The head frame is eligible when all of the following hold.

* Its DWELL_SEQ equals the current dwell's sequence number and its BEAM equals
  the current dwell's beam.
* Its 1 + S CUs fit before both the end of the current dwell and the end of
  the current superframe.
* It is wholly buffered (its ``sym_tlast`` has been accepted), or, if P is over
  8,192, the buffer is full, that is at most 2 of its 512 lines are free.

A frame whose first beat has not arrived is not the head frame yet. It is
neither sent nor dropped, and dummy frames fill the grid meanwhile.

5.2 Drops
---------

The head frame is dropped, without being sent, in any of these cases.

* Its MODCOD is invalid.
* Its DWELL_SEQ is earlier than the current dwell's, that is
  (DWELL_SEQ - current) modulo 256 is 128 or more.
* Its DWELL_SEQ equals the current dwell's and its BEAM does not.

A head frame is dropped in the first cycle in which one of these cases holds
for the dwell of the next field, wherever the packer is, inside the
superframe header too. A frame whose DWELL_SEQ is later than the current dwell's waits, and dummy
frames are sent until its dwell comes. A frame that does not fit before its
dwell ends waits too, and is dropped at the next decision after the dwell
ends. A drop frees the frame's lines, accepts and discards the rest of its
input up to ``sym_tlast``, increments DROP_COUNT and sets IRQ_STATUS.DROP.

5.3 Field order
---------------

Within a superframe the fields follow the grid of section 3.1. The superframe
header fills CU 0 to CU 7. A pilot block follows every 16th CU. Every other CU
begins or continues a PL frame or a dummy frame.

5.4 Input that runs dry
-----------------------

A started frame whose next payload symbols are not in the buffer when the
packer needs them is completed with zero symbols, so the grid is kept. The rest
of that frame's input, up to ``sym_tlast``, is discarded on arrival, and
FILL_COUNT and IRQ_STATUS.FILL record the event. With the output at 3.0 Gbaud
and the input otherwise at full rate, a frame that started from a full buffer
tolerates one input pause of up to 2,700 ns. A pause of 4,000 ns or more that
begins after such a frame has started and before its P symbols have all been
accepted causes zero fill.

The buffer takes the input a 16-symbol line at a time. A symbol is in the
buffer once its line is complete or the frame's ``sym_tlast`` has been
accepted, so an input that stops inside a line leaves up to 15 accepted
symbols outside it. If the packer needs them before the line completes, the
zero fill starts at the line's first symbol.

6 Output
========

6.1 Beats
---------

Packed beats cross into clk_tx through a 64-entry FIFO. The output stage holds
each dwell's first beat until a hop strobe. A strobe is a clk_tx cycle in which
``hop_strobe`` is high after a cycle in which it was low. The dwell's first
beat leaves at most 8 clk_tx cycles after the strobe, with ``tx_dwell`` high,
and the rest of the dwell follows with ``tx_valid`` high in every cycle. The
beat that completes a dwell has ``tx_keep`` low on its empty lanes. When
``tx_valid`` is low, ``tx_data``, ``tx_keep`` and ``tx_dwell`` are zero.

The outcome of each strobe is given below.

============================================  ==================================================
Strobe arrives                                Outcome
============================================  ==================================================
armed, between dwells, first beat ready       the dwell starts
armed, between dwells, first beat not ready   the dwell starts when the beat arrives; UNDERRUN
armed, inside a dwell                         ignored; EARLY
not armed                                     ignored
============================================  ==================================================

The output is armed when it sees CTRL.ENABLE set (section 7.3), synchronized into
clk_tx, and stays armed until a restart or a reset of either domain.

6.2 Underrun
------------

The pulse shaper takes no backpressure. If the FIFO holds no beat when a dwell
needs its next one, ``tx_valid`` is low for that cycle, the beat is sent when
it arrives, and UNDER_COUNT and IRQ_STATUS.UNDERRUN record the event, once for
each gap.

7 Host interface
================

7.1 Transfers
-------------

The AHB-Lite slave accepts transfers when ``ahb_hsel``, ``ahb_hready`` and
``ahb_htrans[1]`` are high. IDLE and BUSY transfers get a zero-wait OKAY
response. ``ahb_hburst`` and ``ahb_hprot`` are ignored. An ERROR response takes
the usual two cycles. The hclk-side registers answer with no wait state. A
core-side access crosses into clk_core by a request and acknowledge handshake,
and takes several wait states.

Errors are given for an unmapped address, for a register access that is not
an aligned word, for a plan-page access that is misaligned for its size or
wider than a word, for a write to a read-only register or to the active page,
for a write to the shadow page while a swap is pending, and for any core-side
access while the core is in reset. A core-side access takes about seven wait
states, and a write takes effect before its OKAY response.

7.2 Address map
---------------

The address map is given below.

===============  ==========  ==========================================
Address          Side        Contents
===============  ==========  ==========================================
0x0000           hclk        ID, 0x5346524D
0x0004           hclk        HSTATUS: bit 0 is 1 while the core is in reset
0x0010-0x0034    core        registers of section 7.3
0x1000-0x17FF    core        shadow plan page, read and write
0x1800-0x1FFF    core        active plan page, read only
===============  ==========  ==========================================

7.3 Core registers
------------------

The core-side registers are listed below. All reset with the core.

=======  ============  ======  =========  =================================================
Offset   Name          Access  Reset      Fields
=======  ============  ======  =========  =================================================
0x0010   CTRL          RW      0          0 ENABLE; 1 SWAP (write 1 to request, reads 1 while pending)
0x0014   STATUS        RO      0          0 RUNNING; 1 SWAP_PENDING; 2 ACTIVE_PAGE; 3 ARMED
0x0018   IRQ_STATUS    W1C     0x04       0 DROP; 1 FILL; 2 RESTART; 3 UNDERRUN; 4 EARLY; 5 SWAP_DONE (1.1)
0x001C   IRQ_ENABLE    RW      0x04       same bits as IRQ_STATUS, bit 5 (1.1)
0x0020   DROP_COUNT    RO      0          15:0 frames dropped, saturating
0x0024   FILL_COUNT    RO      0          15:0 frames zero-filled, saturating
0x0028   UNDER_COUNT   RO      0          15:0 underruns and late starts, saturating
0x002C   SF_CONFIG     RW      0          7:0 SOSF row R; 11:8 format indicator F
0x0030   SF_COUNT      RO      0          15:0 superframes started, wrapping
0x0034   DWELL_SEQ     RO      0          7:0 sequence number of the dwell being packed
=======  ============  ======  =========  =================================================

``ahb_irq`` is high while any of bits 0 to 5 of IRQ_STATUS AND IRQ_ENABLE is
set. SWAP_DONE and its enable reset to 0 (1.1). Setting
ENABLE starts the packer at the plan's first dwell if it is not running, opens
the west port, and arms the output. Clearing it closes the west port only.
SWAP_PENDING, ACTIVE_PAGE and RUNNING are core state. ARMED is the output's
armed state in clk_tx (section 6.1), synchronized into clk_core, so it reads 1
only once the output is armed. While a reset of the output
domain is seen in the core, ENABLE is held at 0 and a write of 1 is ignored.

7.4 Plan pages
--------------

The plan is held in two pages of 256 entries, one active and one shadow. Each
entry is one 64-bit dwell, at byte offset 8e within its window, with bits 31:0
at the lower word address. Byte, halfword and word transfers all read and write
the addressed bytes, and a write changes no other byte of the entry. The entry
fields are below.

======  ===========  ======================================================
Bits    Field        Meaning
======  ===========  ======================================================
7:0     BEAM         beam number
25:8    CODE         Gold code index n
41:26   UNITS        dwell length in CUs (4 or more)
42      LAST         the plan returns to entry 0 after this entry
63:43   reserved     stored and read back
======  ===========  ======================================================

The plan runs from entry 0 to the first entry with LAST set, or to entry 255,
and repeats. A swap exchanges the pages. A swap requested while the packer is
not running takes effect at once. Otherwise it takes effect when the packer
fetches entry 0, so the new page's first dwell follows the old page's last
one. The packer fetches each dwell one dwell ahead of its start.

IRQ_STATUS.SWAP_DONE is set in the clk_core cycle in which a swap takes
effect, which is the cycle in which ACTIVE_PAGE changes (1.1). In 1.0 the host
polls STATUS.SWAP_PENDING until it reads 0 before it writes the next shadow
page. In 1.1 it can wait for ``ahb_irq`` with IRQ_ENABLE.SWAP_DONE set, clear
SWAP_DONE and then write the page. A swap discarded by a core reset sets no
bit.

8 Resets
========

8.1 Reset inputs
----------------

Each domain has one reset input. ``rst_core_n`` and ``rst_tx_n`` are
asynchronous and are synchronized in their own clocks. ``ahb_hresetn`` is
released on an hclk edge, as AHB-Lite requires, and is sampled directly, so
the slave leaves reset in the same cycle as the manager. Every functional
register resets synchronously. The minimum lengths are below.

=================  ==================  =================================================
Reset              Minimum low time    What it must cover
=================  ==================  =================================================
``rst_core_n``     40 ns               synchronizers in clk_core, clk_tx and hclk
``rst_tx_n``       40 ns               synchronizers in clk_tx and clk_core
``ahb_hresetn``    2 hclk cycles       AHB-Lite reset; released on an hclk edge
=================  ==================  =================================================

8.2 Each reset alone
--------------------

The outcome of each reset alone is given below.

=================  =========================================================================
Reset              Outcome
=================  =========================================================================
``rst_core_n``     The descriptor queue, frame buffer, packer and core registers clear. The
                   active page returns to page 0, and plan contents are kept. A pending swap
                   is discarded without SWAP_DONE (1.1). The output side restarts (section
                   8.3). Core-side AHB accesses get ERROR until the reset has ended. ENABLE
                   is 0, so the west port stays closed until the host sets it.
``rst_tx_n``       The output side clears its FIFO pointers and disarms. The core restarts
                   (section 8.3): the frame being packed is dropped, queued frames are kept,
                   ENABLE is cleared and IRQ_STATUS.RESTART is set. A pending swap takes
                   effect once the packer has stopped and sets SWAP_DONE (1.1).
``ahb_hresetn``    The AHB slave returns to idle. A core-side access that had already
                   crossed into clk_core completes there, but its response is lost. The core
                   and output sides run on.
=================  =========================================================================

8.3 Restart
-----------

A restart returns the packer to the start of a superframe and to the plan's
first dwell, with dwell sequence number 0, and empties the output FIFO. The
packer then waits for ENABLE, and the output ignores hop strobes until it is
armed again, so the first strobe after the host sets ENABLE releases dwell 0.
The host sets ENABLE with the strobes stopped. After a core reset the mapper
must be flushed and restarted with a new frame and its descriptor. Dwell
numbering starts again from 0 after a restart, so queued frames that carry
numbers of the old count are dropped or wait by the rules of section 5.2.

9 Test modes
============

The block has full scan. The modes are set by the test pins as below.

=========  ===========  =========  ===============  ===================================
Mode       test_mode    scan_en    test_at_speed    Clocks at the registers
=========  ===========  =========  ===============  ===================================
func       0            0          0                clk_core, clk_tx, hclk
shift      1            1          x                scan_clk
capture    1            0          1                two pulses of clk_core and clk_tx;
                                                    scan_clk on the hclk domain
=========  ===========  =========  ===============  ===================================

Controllers A (clk_core) and B (clk_tx) have the same design. Each has a
multiplexer between its functional clock and scan_clk, followed by a clock
gate. While ``test_mode`` is low the multiplexer is forced to the functional
clock asynchronously. In at-speed capture the falling edge of ``scan_en`` is the
trigger: the controller closes its gate, moves the multiplexer to the
functional clock under the closed gate, synchronizes the trigger into the
functional clock, passes exactly two full-period pulses and closes the gate
again. It returns to scan_clk under the closed gate when ``scan_en`` rises.
scan_clk must be held low from the trigger until the capture ends, at least 11
cycles of the slower functional clock. Each controller hands over to scan_clk
only after it has closed its gate in its own functional clock, so the
functional clocks must run for at least 6 cycles after ``test_mode`` rises,
with scan_clk low. The hclk multiplexer selects scan_clk whenever
``test_mode`` is high, and hclk must be stopped while ``test_mode`` changes.

There are eight scan chains, each in one clock domain: six on clk_core, one on
clk_tx and one on hclk. Controller state and the first stage of every
synchronizer are not scanned.
