.. ============================================================================
.. r09_clean_signoff_pass.rst    clean rebuild with the corrected bench
.. ============================================================================

==================================================
Run r09: Clean Rebuild with the Corrected Testbench
==================================================

1 What was run
==============

``make signoff`` in a fresh clone with an empty ``build/``, on commit
d363d07, "Pending list emptied ahead of the clean run of this commit". The
design and the flow are those of r08, and the testbench carries the
correction of the plan sweep (r08, section 2). Every stage ran from
synthesis to GDS, the ECO stage included, with no restart and no reused
stage, then the sign-off command with ``--record`` and the project's own
checks. The stage times are given below.

=========  ========  =========================================
Stage      Time      Threads
=========  ========  =========================================
synth      50 s      one
floorplan  8 s       four
pdn        40 s      four
place      174 s     four
cts        238 s     four
route      2,133 s   eight
eco        2,423 s   eight, three routing attempts
finish     231 s     four
sign-off   1,476 s   eight jobs
whole      7,355 s   make signoff, own checks included
=========  ========  =========================================

2 Result
========

The sign-off command ended with ``SIGNOFF PASS sfrm: 28 passed; not
applicable: frozen, antenna, rebuilt, levels, faults, record``, and the
project's own checks passed: constraints 8 of 8, SLVT share 5.0%, no domain
over 350 ps of insertion or 80 ps of skew in func, shift or capture, the
scan shift through all eight chains with 0 wrong and 0 unknown bits, and
the reset simulation with 16 of 16 checks. The gate simulation passed 24 of
24 runs.

The layout is the same as r08's. The figure files of the route, ECO and
final stages are equal to r08's line for line, the ECO stopped with
DRT-1231 on the same two pins in its first two attempts, and the recorded
sign-off figures in ``runs/signoff.csv`` did not change. The figures of
r08's record (sections 2 to 5) therefore stand for this run, among them
setup +15.2 ps at SS and hold +6.5 ps at FF.

``signoff run signoff/sfrm.toml --release`` on the same build, with its own
output folder, then passed as well: ``SIGNOFF PASS sfrm: 29 passed``, the
recorded figures compared equal (18 of 18) and nothing open.

3 What failed or went unchecked
===============================

Nothing failed. Hold at FF keeps 6.5 ps, 3.5 ps under the flow's own 10 ps
repair margin, which is not a limit of the specification. Its cause and the
fix are in r10. clk_core skew is 73.2 ps of 80 ps. The timing through the
macros, the IR drop and the power rest on the macros' typical-only views
and are estimates.
