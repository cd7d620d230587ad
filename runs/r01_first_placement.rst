.. ============================================================================
.. r01_first_placement.rst    first full-size synthesis and placement
.. ============================================================================

======================================
Run r01: First Synthesis and Placement
======================================

1 What was run
==============

The whole RTL at four lanes went through synthesis, the scan swap, the
floorplan, the power grid and timing-driven placement with ``make place``, at
the real clocks and with the flow constraints. The placed database was then
read by the constraint check (``make check-constraints``) and by the mutant
check of the sign-off command, whose first step runs the testbench on the RTL
as Yosys reads it.

2 Result
========

Placement met timing, but the design it placed was wrong. The constraint
check failed with 384 unconstrained endpoints, and the mutant baseline failed
before any mutant was switched on.

::

    ERROR mutants      2 of 3 items passed, 78 s
        error run: with no mutant on, run test=workload,seed=1 of sfrm_tb does
        not pass on the RTL as Yosys reads it: BENCH FAIL, after: [4124.458 ns]
        ERROR east port: frame 0 (modcod 26, short, beam 10, dwell 0) symbol 32
        is (919,-1555) after zero fill began at symbol 16

The cell counts of this run are below.

=============  ========  ==========  ======
Stage          Cells     Flops       SLVT
=============  ========  ==========  ======
synthesis      23,100    6,948       8.4%
floorplan      23,098    6,874 scan  8.4%
placement      24,447    6,720       3.5%
=============  ========  ==========  ======

3 Diagnosis
===========

All 384 endpoints were flops of the prefetch FIFO, and all sat behind one
clock gate whose enable synthesis had found constant low. The FIFO was an
unpacked two-dimensional array written at four rows in one cycle, and Yosys
read it as a memory with initial-value ports and no working write enable. The
FIFO therefore never loaded on the netlist, and every frame was zero-filled
from its 17th symbol. Verilator read the same RTL as intended, so the
testbench on the RTL passed.

4 Fix
=====

The FIFO is now a packed register array written at constant indices, so
simulation and synthesis read it alike. The floorplan stage also lists every
clock gate with a constant enable, so the fault is seen at the first stage
that can see it. Run r02 is the same flow on the corrected RTL.
