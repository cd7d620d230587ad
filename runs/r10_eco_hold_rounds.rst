.. ============================================================================
.. r10_eco_hold_rounds.rst    cause of the lost hold margin, ECO rounds
.. ============================================================================

=================================================
Run r10: Cause of the Lost Hold Margin, ECO Rounds
=================================================

1 What was run
==============

The ECO stage repairs hold to 11 ps (the flow's 10 ps margin and a 1 ps
guard) on the extracted routed database, yet r08 kept only 6.5 ps at FF.
This run looked for the cause on copies of r08's databases and tried the
fix on a copy of r08's ECO result, in the stage's own sessions. It is not a
clean run. Every step used eight routing threads, as the flow does.

2 Where the margin went
=======================

Every endpoint under 12 ps of hold at FF in r08's final database was listed
with its slack on the extraction of the routed database before the ECO.
Of 463 such endpoints, 459 end at 10.9 to 12 ps, where the repair put them.
Four end under 10 ps, as the table shows.

============================================  ============  ==========
Endpoint (under ``u_framer.u_fbuf``)          Before ECO    r08 final
============================================  ============  ==========
``g_bank[1].u_ram.u_macro/wd_in[27]``         3.9 ps        6.5 ps
``g_bank[1].landing_q[13]/SI``                over 12 ps    6.8 ps
``g_bank[10].u_ram.u_macro/wd_in[9]``         11.5 ps       7.0 ps
``g_bank[4].u_ram.u_macro/addr_in[2]``        11.7 ps       9.2 ps
============================================  ============  ==========

At ``wd_in[27]`` the repair put ``hold13069`` between ``write_line[75]/QN``
and the inverter ahead of the macro pin. The flop's load fell from 9.1 fF to
4.8 fF, its delay from 47.7 ps to 39.7 ps, and the sharper slew took 13.7 ps
off the inverter, so the buffer's 24.5 ps gained only 2.6 ps of slack. The flop's
other load, ``landing_q[13]/SI``, lost its margin with it.

The repair's own view was read by running its hold pass again on r08's ECO
result and timing ``wd_in[9]`` before and after it. After the pass the
endpoint read 12.6 ps, with ``write_line[489]/QN`` driving 7.1 fF in 45.5
ps, while the extraction gives 5.3 fF, 41.3 ps and 7.0 ps. No cell on that
path had changed. On a routed design ``repair_timing`` times a net that it
changes on the net's global route, and this holds for a net where it tried
a buffer and took it out again. The global route reads more load than the
extraction on such short nets, so drivers seem slower and hold seems
better than it is.

3 Rounds
========

A round extracts the ECO's result, repairs, and routes the changed nets
again. Two rounds of ``repair_timing`` were tried first. Round 2 found 17
endpoints under 11 ps, inserted 14 buffers and read 11.0 ps. After its
routing (911 s) ``wd_in[27]`` and ``landing_q[13]`` kept 21.7 ps and 25.6 ps,
but ``wd_in[9]`` was unchanged at 7.0 ps. Round 3 read that endpoint as
7.0 ps, inserted one buffer on another net, read 11.0 ps again, and after
its routing (892 s) the path was the same cell for cell.

Rounds after the first therefore leave ``repair_timing`` out and put a
``BUFx2_ASAP7_75t_R`` at the pin of each endpoint under the 10 ps margin,
where setup at SS has 100 ps of room, then route and extract again. On
r08's ECO result the second round buffered the four endpoints above,
routed 14 nets in 891 s with 0 markers, and the third round read 10.9 ps
at FF and stopped.

==========================  ===========  ==================
Figure                      r08          r10, two rounds
==========================  ===========  ==================
hold, FF, clk_core          6.5 ps       10.9 ps
hold, FF, scan_clk          6.5 ps       10.9 ps
hold, FF, clk_tx            11.0 ps      11.0 ps
hold, FF, hclk              11.6 ps      11.6 ps
setup, SS, clk_core         +15.2 ps     +15.2 ps
cells, final                41,625       41,629
ECO routing                 2,319 s      2,319 s + 891 s
==========================  ===========  ==================

The figures are the flow's own timing of the final database on its
extraction. ``signoff run signoff/sfrm.toml --only timing`` on the same
database passed its 8 timing checks with the same slack, setup +15.2 ps and
hold +10.9 ps at FF in every mode::

    figures: period_ns=1 setup_slack_ns=0.015167 hold_slack_ns=0.010893
    timed_endpoints=61538 exceptions=41 excepted_endpoints=502

4 What failed or went unchecked
===============================

This run started from r08's ECO result rather than from an empty build, so
it shows the rounds on the same layout that a clean run of the new commit
builds, but it is not that run. Each round costs a full detailed routing
pass, about 15 minutes, however few nets it routes. The fix holds the
flow's margin and leaves the repair's estimate of changed nets as it is.
