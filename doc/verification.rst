.. ============================================================================
.. verification.rst    testbench runs, figures and open points
.. ============================================================================

=======================================
sfrm Superframe Framer: Verification
=======================================

1 Testbench
===========

The top-level testbench (``tb/sfrm_tb.sv``) was written from the
specification and checks the block at its ports only. An AHB-Lite master
drives the registers and plan pages, a west-port driver sends frames and
descriptors with pauses and bursts, and a hop strobe generator paces the
dwells. The reference model (``model/sfrm_model_pkg.sv``) checks every beat at
the east port: the grid, superframe and PL headers, pilots, the payload after
descrambling with each dwell's Gold code, the dwell lengths, ``tx_keep`` and
``tx_dwell``, and that each frame sent is the next legal one and each dummy
frame or drop is allowed by the rules of the Specification, section 5. Its
own self-test (``tests/model/``) checks the sequences and header codes against
values worked by hand from EN 302 307-1. The testbench and the model take the
lane count from the RTL package, and the results below are at five lanes.

The model counts an input symbol as buffered once the 16-symbol buffer line
that holds it is complete, or the frame's input has ended. A frame that runs
dry is therefore zero-filled from the start of the line that the input left
open, and the model accepts that and no earlier start.

The clocks return to the same phases every 20 ns, since clk_tx runs as three
cycles in exactly 5 ns. The collision sweeps use this to repeat a crossing at
a chosen offset, trial after trial.

2 Runs
======

The twelve runs are listed below. All of them end with ``BENCH PASS`` on the
five-lane RTL, and together they took 12.6 s of simulator time in the bench
check of release 1.3, six runs at a time.

===========  ===================================================================================
Run          Covers
===========  ===================================================================================
workload     sustained traffic over several dwells; the three throughput and latency figures
longframes   back-to-back normal QPSK frames with no dummy frame, dwell 0 as one whole
             superframe of 122,508 beats, SF_CONFIG changed mid-superframe, pops of every size
             at the prefetch FIFO positions, pilot blocks at every lane, W1C of EARLY against
             early strobes
drops        each drop cause, a second late frame of a beam, a swap whose new page lacks the
             last dwell's beam, 48 drops against new descriptors with DROP_COUNT read meanwhile
swap         swap while stopped and while running, shadow write while a swap is pending, plan
             writes by byte, halfword and word, doubleword transfers, reset values, swap
             requests, shadow writes and active page reads against the dwell fetch, a
             DROP_COUNT read against a drop
oddlen       dwells of odd length, with every ``tx_keep`` pattern and pilot blocks at every lane
pause        short QPSK and 16APSK frames back to back, input pauses of 2,600 ns and 4,000 ns,
             wholly buffered frames packed at one beat per clk_core cycle
buffer       a full buffer that stalls the beat needing a fifth line, a dropped long frame's
             lines, invalid frames taking no lines, each IRQ bit and mask, a long head
             frame with all 512 lines committed behind a dropped frame
queue        a full descriptor queue, then 192 frames through every entry, DROP_COUNT read
             while it counts
wrap         a plan of 256 entries and dwell numbers past 255
events       early strobes, late starts and underruns, ENABLE written against strobes, strobes
             against arming
resets       each reset alone in mid-traffic, an access in the first cycle after each, AHB
             accesses during a core reset, the west port closed until ENABLE, each reset
             against a dwell start and an EARLY event in flight, an output reset against ENABLE
minresets    the resets at their minimum length, alone and together, from a random start,
             in each cycle of an AHB handshake, and core resets raced against core-side reads
             and refused plan writes
===========  ===================================================================================

2.1 Five-lane cases
-------------------

The cases added for five lanes are below, with the numbers that each run
checks.

=====================================  ===========  ===========================================================
Case                                   Run          Check
=====================================  ===========  ===========================================================
line boundary inside a beat            pause        a boundary before each of lanes 1 to 4, and two line
                                                    writes in the last beat of frames in both groups, every
                                                    symbol checked against the model
frame after a partial last line        pause        8,100 = 506 x 16 + 4 and 4,050 = 253 x 16 + 2, alternating
pilot block at each lane               longframes,  pilot blocks start in all five lanes
                                       oddlen
dwell end at each lane                 oddlen       ``tx_keep`` shows all five patterns of kept low lanes
whole superframe                       longframes   dwell 0 takes 122,508 beats
full buffer                            buffer       a frame finds 4 free lines and stalls after 12 beats
prefetch pops                          longframes   pops of 5 at all 80 positions, of 1 to 4 at 16 each, and
                                                    of 0 at 8 (header and pilot beats)
wholly buffered frame at full rate     pause        with clk_core at 500 MHz the packer gives 1.0 beat per
                                                    clk_core cycle over a whole dwell, with no zero fill
input pause of 2,600 ns                pause        no zero fill, FILL_COUNT 0
input pause of 4,000 ns                pause        one zero fill, FILL_COUNT 1 and IRQ_STATUS.FILL
=====================================  ===========  ===========================================================

Pops that come from a stalled packer carry no symbol to the east port, so
their FIFO positions are not seen there. Pops of 1 to 4 symbols arise only
where a field boundary falls inside a beat, which on the grid ties them to
the 16 positions next to slot boundaries.

2.2 Requests that meet
----------------------

Each case of the Interface, section 7, is covered as below. Where an outcome
depends on the clk_core cycle, the run sweeps one request across the other in
steps of 1/3 ns, so that consecutive trials land in the same or neighbouring
cycles. Each sweep was run once with monitors on internal signals, outside
the testbench, which showed that the named requests met in one cycle.

============================================  ===========  ====================================================
Case                                          Run          How the meeting is reached and checked
============================================  ===========  ====================================================
plan write or active read against the fetch   swap         54 trials across the cycles in which a write takes
                                                           the plan slot; the checker follows every dwell and
                                                           the entries read back as written
swap request against the fetch of entry 0     swap         a search per page length to two neighbouring
                                                           offsets with different outcomes; the dwell lengths
                                                           show the swap taken by that fetch or the next
W1C against a new event of the same bit       longframes   60 offsets, each as a read and as a W1C reaching the
                                                           core in the same cycle; the bit stays set exactly
                                                           when the read did not yet see the event
counter read against its event                swap, drops  a search to the cycle of a drop; DROP_COUNT read
                                              queue        throughout the drops never falls
ENABLE written against a strobe               events       12 strobe phases; each strobe starts its dwell and
                                                           raises no event
strobe against arming                         events       18 strobe positions across the ENABLE write; early
                                                           ones are ignored, later ones start dwell 0, late
                                                           starts count once, none after the OKAY is ignored
drop and new descriptor in one cycle          drops        48 descriptor gaps after the dropped frame's beat;
                                                           DROP_COUNT exact and the next frames paired
reset during the AHB handshake                minresets    each reset kind at each hclk cycle of a write
reset against a dwell start and EARLY         resets       12 output and 4 core resets at successive clk_tx
                                                           edges; IRQ_STATUS and UNDER_COUNT as specified and
                                                           dwell 0 first after each restart
output reset against ENABLE                   resets       12 reset positions; ENABLE reads 1 only when the
                                                           write came after the reset, and then the output arms
============================================  ===========  ====================================================

3 Figures
=========

The figures below come from the function sign-off checks (``make bench``) on
the five-lane RTL. The hop latency is counted as in the Interface, section
3.2, from the edge that samples the strobe to the edge that launches the
first beat. The testbench's figure ``hop_latency_cycles`` counts one edge
more and reads 3.

=================================  ==========  ===================
Figure                             Value       Target
=================================  ==========  ===================
sym_beats_per_cycle                1.0         1.0
tx_beats_per_cycle                 1.0         1.0
hop latency, worst                 2           at most 8
line coverage                      97.7%       at least 90%
branch coverage                    96.8%       at least 90%
mutants caught, all                30 of 30    at least 26 of 30
mutants caught, control            18 of 20    at least 14 of 20
=================================  ==========  ===================

4 Surviving mutants
===================

Two mutants survive the function sign-off, and no input that the
Specification allows makes either of them visible. They are listed below,
and the argument for each follows.

======  ===============================================  ===========================================
Mutant  Change                                           Why no port changes
======  ===============================================  ===========================================
94      packer ``current_valid_q`` not cleared when a    the branch is unreachable: the next dwell is
        field ends with no next field loaded             always presented before the current one ends
99      AHB ``page_request`` without the core reset      the request changes only while the plan
                                                         port is held in the same reset
======  ===============================================  ===========================================

4.1 Packer field end with no next field
---------------------------------------

The packer takes its next field in the last beat of the current one. Only a
field that closes a dwell may end while the next field is not valid, so the
mutant acts only in the last beat of a dwell with the scheduler's next field
invalid. The next field is invalid in two cases. It is cleared for one cycle
after each load, and every field lasts at least 7 beats. It is also invalid
while the next dwell has not been presented. The plan fetches that dwell when
the first beat of the current dwell leaves the packer, with the fetch ahead
of host accesses at the plan port, and presents it about 30 clk_core cycles
later (the entry read, the 19 steps of the code jump and the scrambler
queue). A dwell lasts at least 4 units, that is 72 beats, so the next dwell is
presented before the current one can end, whatever the stalls and whatever
the clk_core frequency. Clearing ENABLE does not stop a running packer, and a
restart clears the field and the fetch together. The branch is therefore never
taken, which is also why the coverage lists it as not reached.

4.2 Plan request through a core reset
-------------------------------------

With the mutant, ``page_request`` follows its next-state logic during a core
reset. The handshake state is still reset to idle, so the request rises only
if the AHB request, synchronized into clk_core, is high. The plan port is
reset by the same core reset and ignores the request, so the mutant shows
only if the AHB request is still high in the last clk_core cycle of the
reset. With the clocks and reset lengths of the Specification, section 8.1,
it is not. The timing is below, from the fall of ``rst_core_n``.

=============================================================  ============
Event                                                          Latest
=============================================================  ============
the hclk side sees the core reset, 3 hclk edges                12 ns
the transfer drops its request, or raises none, 1 hclk edge    16 ns
the request is low in clk_core, 3 clk_core edges               19 ns
the core reset ends, 40 ns and 2 clk_core edges at the least   41 ns
=============================================================  ============

When ``rst_core_n`` rises, clk_core leaves the reset within 3 ns and the
hclk side no sooner than 4 ns, so no new request can rise before
``page_request`` is out of reset in both versions. The mutant would show
only with a core reset shorter than about 20 ns, or with hclk stopped or
slower than about 100 MHz during the reset, and the Specification allows
neither.

4.3 Prefetch full-buffer bound
------------------------------

Mutant 10, bit 7 of the prefetch ``held`` count stuck at 1 in the upper bound
of ``buffer_full``, is caught by the buffer run. It changes the flag only when
all 512 lines hold committed data. A long frame alone stops at 511 lines, since 8,192 is not a multiple of
5, so the buffer run holds other lines behind a sent frame. A long frame fills
dwell 0 of a new plan, and a short QPSK frame of 507 lines waits behind it for
want of room. It is dropped once the next field opens dwell 1 but keeps its
lines until the long frame has left the packer. The long frame of dwell 1
then fills the last 5 lines with 80 symbols, and all 512 lines are committed
when its decision freezes. The run requires that frame at the first unit of
its 145-unit dwell, with no dummy frame in either dwell and one more drop in
DROP_COUNT. The mutant sends a dummy frame there instead, and the frame is
then dropped because it no longer fits.

5 Not covered
=============

Counter saturation and the SF_COUNT wrap need 65,535 events and are not
simulated. Scan modes are covered by the controller simulation
(``tests/occ/``) and the scan shift simulation, not by this testbench. The
sign-off gatesim check runs every testbench run on the synthesized and the
final netlists, from random and all-ones start states. The check for a dummy
frame sent while the head frame was eligible uses wide margins for frames over
8,192 symbols, which are held instead to exact dummy and frame counts in the
longframes and workload runs.

Two points of the five-lane RTL are not reached: a flush of the prefetch FIFO
while a line read is still landing, and the end of a packer field with no
next field loaded. The ports show which outcome a request met, but not the
clk_core cycle in which it met the other, so the cycle of a swap request
against the fetch and of a counter read against its event rests on the sweeps
and the internal monitors of section 2.2.

6 Release 1.1
=============

Release 1.1 adds SWAP_DONE (Specification, section 7.4) as an ECO on the
1.0 layout. The testbench and the model of 1.1 are those of 1.0 with the
patch ``eco/bench.patch``, applied after the RTL patch to a copy of the
sources, and they keep the twelve runs of section 2. The model follows every
access to IRQ_STATUS and IRQ_ENABLE, sets its own SWAP_DONE when its swap
bookkeeping takes a swap, and checks ``ahb_irq`` at every hclk edge where
bit 5 decides it. Every run reads SWAP_DONE as 1 after the swap of its
start-up. The cases of the Interface, section 7, that 1.1 adds are covered
as below.

=============================================  ===========  ====================================================
Case                                           Run          How it is reached and checked
=============================================  ===========  ====================================================
swap while stopped, at fetch, with DROP        all, drops   SWAP_DONE 1 before the OKAY of a stopped swap; 0
                                               swap         while a swap is pending and 1 once the new page
                                                            reaches the port; ``ahb_irq`` until both bits clear
IRQ_ENABLE bit 5 and the interrupt OR          buffer,      each bit alone, all ones reading 0x3F, random
                                               swap,        values against resets
                                               minresets
W1C of SWAP_DONE in the swap cycle             swap         read and W1C pairs swept in 1/3 ns steps over the
                                                            three strobe phases; the W1C leaves the bit set
                                                            exactly when its paired read saw it clear, and
                                                            ``ahb_irq`` rises once per swap not cleared
second SWAP request while one is pending       swap         merged when it reaches the core before the swap
                                                            cycle; from that cycle on a second swap at the
                                                            next fetch of entry 0 with its own SWAP_DONE, the
                                                            old page back at the port and two ``ahb_irq`` rises
swap in the cycle of a restart                 resets       ``rst_tx_n`` stepped in 1 ns steps from 34 to
                                                            57 ns after the strobe, across the fetch; one swap,
                                                            RESTART and SWAP_DONE set, dwell 0 from the new page
``rst_core_n`` with a swap pending             resets       IRQ_STATUS and IRQ_ENABLE 0x04, STATUS 0, and no
                                                            SWAP_DONE or swap after two fetches of entry 0
=============================================  ===========  ====================================================

Monitors on internal signals of a copy of the RTL, outside the testbench,
showed that the W1C and second-request sweeps reach the core in exactly the
swap cycle at one offset per strobe phase (93, 94 and 95 thirds of a ns),
and that the restart sweep takes the swap at once for its first twelve
steps and at the fetch for the rest. The restart cannot meet a fetch in its
own cycle, since the fetch waits while the output reset is seen.

The bench was first written to an interface text that merged a second
request reaching the core in the swap cycle. It failed there, and the text
was corrected to the behaviour of 1.0, which the ECO leaves unchanged (run
r12, section 6). Each of twelve faults planted by hand in copies of the 1.1
RTL fails at least one run: the clear winning over the set, for every bit
and for bit 5 alone, no set at the fetch or at once, a set one cycle early,
enable bit 5 lost, bit 5 read as 0, the interrupt without bit 5, the W1C of
bit 5 lost, bit 5 set by reset, a pending swap kept through a core reset,
and a request merged in the swap cycle. A model that takes the second swap a plan round late fails the swap
run at the port.

Release 1.2 carries the 1.1 change in ``rtl/``, and its testbench and
model are those of 1.1 in ``tb/`` and ``model/``, so the cases above run on
the RTL as it stands.

On the patched RTL all twelve runs pass in 10.0 s together, coverage is
97.7% of lines and 96.8% of branches, and the mutants give 30 of 30 and 18
of 20 control, the same survivors as in section 4. The draw of mutants
touches little of the new logic, so the planted faults above stand in for
it. The sign-off of the ECO runs every bench run on the resynthesized and
the ECO's final netlists (24 of 24 in run r12).

7 Release 1.2
=============

Release 1.2 has the RTL, testbench and model of 1.1, so the runs, figures
and cases above apply unchanged. In runs r16 and r18 the sign-off ran the
testbench on the RTL (bench 18 of 18), coverage (3 of 3), the mutants (4 of
4) and every bench run on the synthesized and final netlists (24 of 24),
and the equivalence of the final netlist with the synthesized one passed
(6 of 6).

The implementation of 1.2 adds the checks below, each seen failing once on
a bad input.

======================  ===============================================  ===============================================
Check                   What it holds                                    Failing case seen
======================  ===============================================  ===============================================
``make check-pins``     die, core, signal and supply pins equal to the   1.2's tree database before the pins were
                        table written from 1.1's final layout            fixed: 369 lines differ
``make check-spares``   cluster contents, tied inputs, open outputs,     a database with one cluster removed (660 cells
                        no spare on a clock net or chain, every logic    beyond 20 um), four planted faults, and run
                        cell within 20 um of a cluster                   r16's final layout (8 cells beyond)
``make hold-cells``     hold cells of every stage by endpoint class,     1.1's final layout against 2,000 (8,149), a
                        at most 2,000                                    missing stage database, a cut hold cell
tree-stage skew stop    leaves and macro pins of a domain within 80 ps   the tree stage with a 40 ps limit (clk_core
                        on the placement estimate                        57.4 ps)
scan order walk         the chains of the database, walked from each     the stitched order against the tree database:
                        ``scan_in``, equal to the order file             chains 0 to 7 differ
======================  ===============================================  ===============================================

The chain reorder of the tree stage rewires scan inputs and the scan-out
path only. The fanout of every flop outside its scan input was compared
before and after the tree stage on commit 046e951 and found equal, after
the routed trial of run r15 had shown the equivalence check failing on a
reorder that moved a shared buffer.

8 Release 1.3
=============

Release 1.3 keeps the AHB slave's response words out of the core reset and
its request words out of the AHB reset, so that a word that crosses with the
handshake survives a reset of its own domain while the other side can still
take it (Interface, section 7.5). The minresets run of the testbench adds
the two races below.

=============================================  ===========  ====================================================
Case                                           Run          How it is reached and checked
=============================================  ===========  ====================================================
core reset during a core-side read             minresets    48 reads of IRQ_ENABLE and of a shadow word, each
                                                            raced by a 40 ns core reset 8 to 32 ns after its
                                                            address phase; an OKAY carries the word that the
                                                            core held, or the read ends with ERROR
core reset during a refused shadow write       minresets    24 shadow writes with a swap pending and the
                                                            strobes stopped, each raced by a 40 ns core reset
                                                            8 to 32 ns into it; each ends with ERROR and the
                                                            word is unchanged
=============================================  ===========  ====================================================

On the RTL of 1.2 the minresets run ends with ``BENCH FAIL`` and 17
errors: 6 reads of IRQ_ENABLE with the reset 16.0 to 21.25 ns into them, 5
plan reads at 20.62 to 24.62 ns and 6 refused writes at 20.0 to 25.25 ns,
each ending OKAY. On the RTL of 1.3 all twelve runs pass. Coverage passed
(3 of 3) and the mutants passed (4 of 4) with the two survivors of section
4, mutant 99 now on the core reset of ``page_request`` at its new line. In
run r19 the sign-off ran every bench run on the synthesized and final
netlists (gatesim 24 of 24), and the equivalence of the two netlists passed
(6 of 6).

An AHB reset while clk_core can still see a request is not reached by any
run. The core takes the request words within three clk_core cycles of the
request's rise, before the next hclk edge at which ``ahb_hresetn`` can
clear the request, so no port can show whether those words were kept.

