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
values worked by hand from EN 302 307-1.

2 Runs
======

The twelve runs are listed below. All of them end with ``BENCH PASS`` on the
RTL, and together they take 8.2 s of simulation.

===========  ===================================================================================
Run          Covers
===========  ===================================================================================
workload     sustained traffic over several dwells; the three throughput and latency figures
longframes   back-to-back normal QPSK frames with no dummy frame, a whole superframe of
             pilot positions, SF_CONFIG changed mid-superframe
drops        each drop cause, a second late frame of a beam, and a swap whose new page lacks
             the last dwell's beam
swap         swap while stopped and while running, shadow write while a swap is pending,
             plan writes by byte, halfword and word, doubleword transfers, reset values
oddlen       dwells of odd length with ``tx_keep`` and the dwell marker
pause        input pauses within and beyond the stated limit
buffer       a dropped long frame's lines, invalid frames taking no lines, each IRQ bit and mask
queue        a full descriptor queue, then 192 frames through every entry
wrap         a plan of 256 entries and dwell numbers past 255
events       early strobes, late starts and underruns
resets       each reset alone in mid-traffic, an access in the first cycle after each,
             AHB accesses during a core reset, the west port closed until ENABLE
minresets    the resets at their minimum length, alone and together, from a random start,
             in each cycle of an AHB handshake
===========  ===================================================================================

3 Figures
=========

The figures below come from ``make bench`` on the commit that adds this
document.

=================================  ==========  ===================
Figure                             Value       Target
=================================  ==========  ===================
sym_beats_per_cycle                1.0         1.0
tx_beats_per_cycle                 1.0         1.0
hop_latency_cycles, worst          3           at most 8
line coverage                      97.6%       at least 90%
branch coverage                    96.4%       at least 90%
mutants caught, all                30 of 30    at least 26 of 30
mutants caught, control            17 of 20    at least 14 of 20
=================================  ==========  ===================

4 Surviving mutants
===================

Three control mutants survive. Each was traced to its effect, and none
changes a port under inputs that the specification allows.

======  ============================================  ===========================================================
Mutant  Change                                        Why no port changes
======  ============================================  ===========================================================
94      packer ``current_valid_q`` never cleared      it matters only if a field ends while the next is not
                                                      ready and no dwell ends there; the next field is not ready
                                                      for one cycle after each load, and every field lasts at
                                                      least eight beats
98      AHB ``page_request`` ignores the core reset   the plan port is held in the same core reset, and with a
                                                      reset of the specified 40 ns the request falls long before
                                                      the reset ends
106     descriptor queue end position always updated  it changes only how many padding symbols of a frame's last
                                                      line enter the payload FIFO, which is cleared at the end of
                                                      the frame
======  ============================================  ===========================================================

5 Not covered
=============

Counter saturation and the SF_COUNT wrap need 65,535 events and are not
simulated. Scan modes are covered by the controller simulation
(``tests/occ/``) and the scan shift simulation, not by this testbench. The
sign-off gatesim check runs every testbench run on the synthesized and the
final netlists, from random and all-ones start states. The check for a dummy frame sent while the
head frame was eligible uses wide margins for frames over 8,192 symbols, which
are held instead to exact dummy and frame counts in the longframes and workload
runs.
