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

![Routed sfrm, run r11](doc/images/sfrm_final.png)

The routed five-lane block of run r11 is shown above. Frame buffer macros fill
the north and south rows with their pins in the channels, the output FIFO's two
register files stand at the east edge, and the logic sits in the middle band.

## Status

The block is signed off. One uninterrupted `make signoff` in a fresh clone
with an empty build folder ran every stage from synthesis to GDS, the ECO
stage included, and ended with `SIGNOFF PASS sfrm: 28 passed`, and the
project's own checks passed. That was run r11, on commit c6affb2 ("ECO:
rounds after the first extract the ECO's result and buffer each hold
endpoint under the margin at its pin"), and that commit is release 1.0
(section below).

The RTL was frozen at four lanes and reopened for the change to five lanes
alone (Implementation Plan, section 1.1). It is frozen again at commit
efe7aaf, "Ingress: next allocation line in its own register, off the
sym_tvalid path", the RTL of the first full pass at five lanes (r08). A later
RTL change needs a reason from a report, a review or a failing test, given in
its commit message.

## Targets and results

The table gives each target against the figure measured in run r11 of
commit c6affb2. Timing is at the slow corner (SS, 0.63 V, 100 C) with 5% OCV,
hold also at the typical and fast corners, on parasitics extracted from the
layout. Figures that rest on the SRAM macros' typical-only view (paths
through the macros, IR drop and power) are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| clk_core setup | WNS at least 0 | +15.2 ps | r11 |
| clk_tx setup | WNS at least 0 | +595.0 ps | r11 |
| Hold, every mode, SS, TT and FF | at least 0 | +10.9 ps (FF, every mode), +17.7 ps at TT | r11 |
| Insertion delay, each clock and mode | at most 350 ps | clk_core 314 ps, shift 312 ps; clk_tx 181 ps, shift 258 ps; hclk 137 ps, shift 270 ps | r11 |
| Skew within a domain | at most 80 ps | clk_core 73.2 ps; clk_tx 19.6 ps; hclk 5.3 ps | r11 |
| Clock-pin slew, TT | at most 60 ps | 44.0 ps | r11 |
| SLVT share of cells | at most 28% | 5.0% | r11 |
| Utilization | 53% at the floorplan | 53.1% planned, 56.5% after routing | r11 |
| Outline | 1.5:1, long side west-east | 230.74 x 153.36 um core, 1.505 | r11 |
| Placed cells | about 41,600 at five lanes (Implementation Plan, section 1.1) | 41,629 | r11 |
| Routing | signals on M1 to M7 | M2 to M7, 0 overflow, 0 router violations | r11 |
| DRC and LVS | clean | clean | r11 |
| Static IR drop | at most 3% per rail | 2.20% (estimate) | r11 |
| Input throughput | 1.0 beat per clk_core cycle | 1.0 | r11, workload run |
| Output throughput | 1.0 beat per clk_tx cycle | 1.0 | r11, workload run |
| Hop latency | at most 8 clk_tx cycles | 3 | r11, every run |
| Line and branch coverage | at least 90% | 97.7% and 96.8% | r11 |
| Mutants caught | 26 of 30, 14 of 20 control | 30 of 30, 18 of 20 | r11 |
| Gate simulation | every bench run on both netlists | 24 of 24 | r11 |
| Capture pulses per trigger | exactly 2 full periods | 2, at 1.000 and 1.667 ns | `make occ-sim` |
| Scan shift through every chain | no wrong bit | 8 chains, 0 wrong bits | r11 |
| Control outputs after reset | never unknown | none unknown | r11 |
| Hand-off views against sign-off | within 2% of the period | setup and hold equal to sign-off's in all 18 mode, corner and check pairs (0.00 ps apart); LEF, GDS and Liberty read back | r11 |

Nothing is open against a limit. The points that need watching are listed
with the release below.

Run records are in `runs/` (r11 is the release run, r09 the first clean run
to pass, r07 the first five-lane layout), and the documents in `doc/`: the
specification, the interface, the implementation plan, the design review,
the verification summary and the integration notes.

## Release 1.0

Release 1.0 is commit c6affb2. Its clean `make signoff` ran to the end with
`SIGNOFF PASS` (run r11), `signoff run signoff/sfrm.toml --release` on that
build then passed (`SIGNOFF PASS sfrm: 29 passed`, nothing open), and
`.ci/run` passed on it with an empty `HOME` in 1,168 s. Later commits change
the records and documents only. Among them, `runs/signoff.csv` holds the
figures that the run's `--record` wrote, against which the release run
compared (18 of 18 equal).

The release holds the RTL and its testbench, the constraints of the three
modes, the flow scripts from synthesis to the ECO rounds, the sign-off
configuration and the documents. `make views` builds the hand-off views from
the final database (GDS, abstract LEF, Liberty at SS, TT and FF, the
scan-inserted netlist, SPEF per corner and a standalone SDC per mode and
corner). They are generated, not kept, and the integration notes give their
figures from run r11.

Nothing failed in the release run, and every check of the sign-off command
ran except those that have nothing to judge here (frozen design, antenna
rules, committed views, hardened levels and planted faults). Some things
went unchecked. The macros have no layout, so DRC and LVS take them as their
LEF pins, and the kit has no LVS deck, so LVS traced the GDS's metal and vias
to the cells' pins without extracting devices. The clock tree arcs of the
Liberty views were last compared with the register arrivals at four lanes
(integration notes, section 8.2). The known weaknesses are these:

* Paths through the macros, the IR drop and the power rest on the macros'
  typical-only views and are estimates. The worst hold path at FF ends at a
  frame buffer macro's data pin.
* clk_core skew is 73.2 ps of the 80 ps limit, and setup keeps 15.2 ps at SS
  on the path from the packer's placed pop count into the prefetch's row
  select.
* DRT-1231 stops the ECO stage's detailed routing on pins of nets that the
  repair did not touch. Each attempt routes those nets again in a new
  session; r11 needed three of the four attempts of its first round, and the
  trigger is not known.
* The ECO repair times the nets that it changes on their global routes, which
  read more load than the extraction. Rounds after the first extract again
  and buffer what fell under the margin (run r10), and each round costs a
  full detailed routing pass of about 15 minutes.
* Two control mutants survive. Each is argued unreachable under the
  specification in the verification summary, section 4.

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
