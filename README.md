# sfrm: DVB-S2X superframe framer

sfrm is the superframe framer of one carrier chain in a beam-hopping gateway
modulator, in ASAP7 at 1.0 GHz. It takes coded and mapped frames with their
descriptors on a 120-bit AXI4-Stream port, buffers them in sixteen 256x64
SRAMs, packs them with superframe headers, PL headers, pilot blocks and dummy
frames into 612,540-symbol superframes, scrambles each dwell of an AHB-written
hopping plan with its beam's Gold code, and hands five symbols per cycle to a
600 MHz output domain (3.0 Gbaud) that starts each dwell on a hop strobe. The
block has three functional clocks plus scan_clk, full scan, and two on-chip
clock controllers, and is placed eight times on the chip.

![Routed sfrm, run r08](doc/images/sfrm_final.png)

The routed five-lane block of run r08 is shown above. Frame buffer macros fill
the north and south rows with their pins in the channels, the output FIFO's two
register files stand at the east edge, and the logic sits in the middle band.

## Status

The block is laid out at five lanes and every check of the sign-off command
except the gate simulation passed in one uninterrupted `make signoff` from a
fresh clone with an empty build folder (run r08, commit f90b40f, "ECO: route
the repair under the tree's rule, in a session per attempt; hold repaired to
the flow's margin"). That run ended `SIGNOFF FAIL sfrm: 27 passed; failed:
gatesim`. The failing gate-simulation run was a testbench fault: it compared
plan-page bytes that it had never written with zero, while the specification
leaves plan contents undefined after power-up, and the gate simulation starts
the macros at random. The bench was corrected in commit 4369690, and with it
the gate simulation passes 24 of 24 runs on r08's netlists (run r08,
section 6). No clean run of
the corrected commit has been made, so **the block is not signed off**, and
`signoff/pending` lists what is open.

The RTL was frozen at four lanes and reopened for the change to five lanes
alone (Implementation Plan, section 1.1). It is frozen again at commit
efe7aaf, "Ingress: next allocation line in its own register, off the
sym_tvalid path", the RTL of the first full pass at five lanes (r08). A later
RTL change needs a reason from a report, a review or a failing test, given in
its commit message.

## Targets and results

The table gives each target against the figure measured, from run r08 of
commit f90b40f unless the run column says otherwise. Timing is at the slow
corner (SS, 0.63 V, 100 C) with 5% OCV, hold also at the typical and fast
corners, on parasitics extracted from the layout. Figures that rest on the
SRAM macros' typical-only view (paths through the macros, IR drop and power)
are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| clk_core setup | WNS at least 0 | +15.2 ps | r08 |
| clk_tx setup | WNS at least 0 | +595.0 ps | r08 |
| Hold, every mode, SS, TT and FF | at least 0 | +6.5 ps (FF, every mode), +17.7 ps at TT | r08 |
| Insertion delay, each clock and mode | at most 350 ps | clk_core 314 ps, shift 312 ps; clk_tx 181 ps, shift 258 ps; hclk 137 ps, shift 270 ps | r08 |
| Skew within a domain | at most 80 ps | clk_core 73.2 ps; clk_tx 19.6 ps; hclk 5.3 ps | r08 |
| Clock-pin slew, TT | at most 60 ps | 44.0 ps | r08 |
| SLVT share of cells | at most 28% | 5.0% | r08 |
| Utilization | 53% at the floorplan | 53.1% planned, 56.5% after routing | r08 |
| Outline | 1.5:1, long side west-east | 230.74 x 153.36 um core, 1.505 | r08 |
| Placed cells | about 41,600 at five lanes (Implementation Plan, section 1.1) | 41,625 | r08 |
| Routing | signals on M1 to M7 | M2 to M7, 0 overflow, 0 router violations | r08 |
| DRC and LVS | clean | clean | r08 |
| Static IR drop | at most 3% per rail | 2.20% (estimate) | r08 |
| Input throughput | 1.0 beat per clk_core cycle | 1.0 | r08, workload run |
| Output throughput | 1.0 beat per clk_tx cycle | 1.0 | r08, workload run |
| Hop latency | at most 8 clk_tx cycles | 3 | r08, every run |
| Line and branch coverage | at least 90% | 97.7% and 96.8% | r08 |
| Mutants caught | 26 of 30, 14 of 20 control | 30 of 30, 18 of 20 | r08 |
| Gate simulation | every bench run on both netlists | 22 of 24 in r08 (testbench fault); 24 of 24 with the corrected bench on r08's netlists | r08 |
| Capture pulses per trigger | exactly 2 full periods | 2, at 1.000 and 1.667 ns | `make occ-sim` |
| Scan shift through every chain | no wrong bit | 8 chains, 0 wrong bits | r08 |
| Control outputs after reset | never unknown | none unknown | r08 |
| Hand-off views against sign-off | within 2% of the period | setup and hold equal to sign-off's in all 18 mode, corner and check pairs (0.00 ps apart); LEF, GDS and Liberty read back | r08 |

Three points are open:

* The uninterrupted clean run with `SIGNOFF PASS` (gate simulation, above).
* Hold keeps 6.5 ps at FF, under the flow's own 10 ps repair margin. The ECO
  stage repairs to 11 ps on the routed nets, then routes 1,470 nets again,
  and the margin is lost there (run r08, section 3).
* DRT-1231 stops the ECO stage's detailed routing on pins of nets that the
  repair did not touch. Each attempt then routes those nets again in a new
  session; r08 needed three of the four attempts, and the trigger is not
  known.

Two control mutants survive. Each is argued unreachable under the
specification in the verification summary, section 4.

Run records are in `runs/` (r08 is the release run, r07 the first five-lane
layout), and the documents in `doc/`: the specification, the interface, the
implementation plan, the design review, the verification summary and the
integration notes.

## Release 1.0

Release 1.0 is not made. It needs a commit whose clean `make signoff` ends
with `SIGNOFF PASS`, whose `signoff run signoff/sfrm.toml --release` then
passes, and whose CI passes. The best result so far is run r08 above, and the
hand-off views of `make views` were written and checked from its final
database (integration notes, section 8).

## Tools

The project needs the installed ASAP7 platform of OpenROAD-flow-scripts
(`$FLOW_HOME/platforms/asap7`), Yosys with `read_slang`, OpenROAD, OpenSTA,
Verilator, Icarus Verilog, KLayout, and the sign-off command `signoff`, which
judges the design against `signoff/sfrm.toml` and the locked limits
`signoff/sfrm.limits.toml`.

## Use

The test command, which CI runs, is:

    make ci

It runs the testbench, coverage and mutants through `signoff`, the reference
model's self-test, the clock controller simulation, the four-state reset
simulation, the flow through placement with its constraint, floorplan, SLVT
and clock tree checks, the scan shift simulation on the placed netlist, and
the early sign-off of the placed database. Other targets:

| Target | Does |
|---|---|
| `make place` | synthesis, scan, floorplan, power grid and placement into `build/sfrm/` |
| `make bench` | testbench, coverage and mutants |
| `make occ-sim` | clock controller simulation |
| `make model-test` | reference model self-test |
| `make early` | sign-off constraint and tap checks on the placed database |
| `make image` | picture of the placed layout |
| `make unit-locations` | register positions of each unit on the placed database |
| `make finish` | clock tree, routing, the ECO repair on the routed database, and the final database, netlist, SPEF and GDS |
| `make signoff` | the whole flow if needed, the whole sign-off on the final layout with its figures recorded in `runs/signoff.csv`, then the project's own final checks |
| `make views` | the hand-off views (`views-write`), then their readback and timing against sign-off (`views-check`) |
| `make views-tables` | the figure tables of the integration notes, from the views and the sign-off report |
| `make scan-sim` | shift through every chain of the placed netlist |
| `make reset-sim` | four-state reset simulation of the RTL |

`build/` holds every result and is not kept in the repository. Each stage
runs again only when the content of its inputs changes.
