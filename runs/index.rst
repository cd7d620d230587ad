.. ============================================================================
.. index.rst    table of implementation runs
.. ============================================================================

==================
sfrm Run Table
==================

Each row is one run of the flow on the full design, at four lanes up to r06
and at five lanes from r07. Slack is at the slow corner (SS, 0.63 V, 100 C)
with 5% OCV derates and the specified uncertainty, on estimated parasitics
and ideal clocks until a tree is built.
Overflow and DRC count stay empty until the design is routed. The record of
each run that decided something is linked in the last column.

=====  ===========  ============  =============  ==========  ============  ==========  =====  ===========  ============  ==============================
Run    Stage        clk_core WNS  clk_core TNS   Worst hold  GR overflow   DRC count   Util   Cells        Cell area     Record
=====  ===========  ============  =============  ==========  ============  ==========  =====  ===========  ============  ==============================
r01    placement    +38.5 ps      0              -9.6 ps     not routed    not routed  53.6%  24,447       not recorded  r01_first_placement.rst
r02    placement    +37.7 ps      0              -7.7 ps     not routed    not routed  53.7%  23,652       4,211.8 um2   r02_prefetch_registers.rst
r03    clock tree   +7.0 ps       0              +8.1 ps     not routed    not routed  56.3%  32,962       not recorded  r03_clock_tree.rst
r04    final        +30.8 ps      0              -11.7 ps    0             0           56.6%  34,101       not recorded  r04_first_layout.rst
r05    final        +16.7 ps      0              +4.9 ps     0             0           56.2%  32,119       5,000.5 um2   r05_grid_ports_eco.rst
r06    final        +23.0 ps      0              +5.3 ps     0             0           56.0%  30,944       4,967.1 um2   r06_signoff.rst
r07    final        +18.9 ps      0              +5.1 ps     0             0           56.1%  40,057       6,595.9 um2   r07_five_lane_trial.rst
r08    final        +15.2 ps      0              +6.5 ps     0             0           56.5%  41,625       6,727.6 um2   r08_clean_signoff.rst
r09    final        +15.2 ps      0              +6.5 ps     0             0           56.5%  41,625       6,727.6 um2   r09_clean_signoff_pass.rst
r10    final        +15.2 ps      0              +10.9 ps    0             0           56.5%  41,629       6,727.9 um2   r10_eco_hold_rounds.rst
r11    final        +15.2 ps      0              +10.9 ps    0             0           56.5%  41,629       6,727.9 um2   r11_release_signoff.rst
r12    ECO 1.1      +15.2 ps      0              +10.9 ps    0             0           56.5%  41,667       6,731.6 um2   r12_eco11_trial.rst
r13    final        +15.2 ps      0              +10.9 ps    0             0           56.5%  41,629       6,727.9 um2   r13_release11_signoff.rst
r13    ECO 1.1      +15.2 ps      0              +10.9 ps    0             0           56.5%  41,667       6,731.6 um2   r13_release11_signoff.rst
r14    clock tree   +5.4 ps       0              -53.5 ps    not routed    not routed  54.7%  33,127       6,091.0 um2   r14_hold_census.rst
r15    clock tree   +6.7 ps       0              +7.4 ps     not routed    not routed  54.9%  33,967       6,165.9 um2   r15_tree_trial.rst
r15    final        +25.0 ps      0              +10.6 ps    0             0           55.2%  34,758       6,254.8 um2   r15_tree_trial.rst
r16    final        +23.1 ps      0              +11.0 ps    0             0           55.4%  35,408       6,331.8 um2   r16_release12_signoff.rst
r17    final        +6.3 ps       0              +7.6 ps     0             0           55.4%  35,482       6,342.8 um2   r17_release12_signoff.rst
r18    ECO trial    +6.3 ps       0              +11.0 ps    0             0           55.4%  35,476       6,342.2 um2   r18_release12_signoff.rst
r18    final        +23.3 ps      0              +11.0 ps    0             0           55.4%  35,572       6,353.5 um2   r18_release12_signoff.rst
r19    final        +12.8 ps      0              +10.0 ps    0             0           55.4%  35,376       6,338.8 um2   r19_release13_signoff.rst
=====  ===========  ============  =============  ==========  ============  ==========  =====  ===========  ============  ==============================

Rows marked ECO 1.1 give the release 1.1 ECO on the routed 1.0 layout of
the same or the previous run. Their overflow is that of the incremental
global route of the changed nets.

Hold is the worst over all clocks, before any hold repair at placement and
after repair from the clock tree on, where the fast corner is timed too. Row
r14 is 1.1's tree stage run again without hold repair, and the r15 rows are
trial T2 of that record at the tree stage and on its routed layout. The r18
ECO trial row is the ECO and finishing stages of commit 4bc4085 run on
r17's routed database.
The final row is timed on extracted parasitics. Cells are placed standard
cells without taps and filler, with the 20 macros counted apart, and cell
area is their area without the macros. Runs before r05 recorded cell area
only where their record gives it.
