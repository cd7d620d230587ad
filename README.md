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

![Routed sfrm, release 1.1, run r13](doc/images/sfrm_final.png)

The routed five-lane block of release 1.1 (run r13) is shown above. Frame
buffer macros fill the north and south rows with their pins in the channels,
the output FIFO's two register files stand at the east edge, and the logic
sits in the middle band.

## Status

Release 1.1 adds the SWAP_DONE interrupt bit as an ECO on the routed 1.0
layout (section below), and it is signed off. One uninterrupted `make
signoff` in a fresh clone with an empty build folder (run r13, commit
bec195c) rebuilt 1.0 from synthesis to GDS and signed it off under the
current locked limits (`SIGNOFF PASS sfrm: 28 passed`), applied the ECO to
that final database and ended with `SIGNOFF PASS sfrm-eco11: 29 passed`,
with the project's own checks passing on both layouts. `signoff run
signoff/sfrm-eco11.toml --release` on that build then passed
(`SIGNOFF PASS sfrm-eco11: 30 passed`, record 18 of 18, nothing open).

Release 1.0 is signed off. One uninterrupted `make signoff` in a fresh clone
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

The table gives each target against the figures of release 1.0, measured in
run r11 of commit c6affb2, and of release 1.1, measured in run r13 on the
ECO's layout. Timing is at the slow corner (SS, 0.63 V, 100 C) with 5% OCV,
hold also at the typical and fast corners, on parasitics extracted from the
layout. Figures that rest on the SRAM macros' typical-only view (paths
through the macros, IR drop and power) are estimates.

| Target | Limit | 1.0 (r11) | 1.1 (r13) |
|---|---|---|---|
| clk_core setup | WNS at least 0 | +15.2 ps | +15.2 ps |
| clk_tx setup | WNS at least 0 | +595.0 ps | +595.0 ps |
| Hold, every mode, SS, TT and FF | at least 0 | +10.9 ps (FF, every mode), +17.7 ps at TT | +10.9 ps (FF, every mode), +17.7 ps at TT |
| Insertion delay, each clock and mode | at most 350 ps | clk_core 314 ps, shift 312 ps; clk_tx 181 ps, shift 258 ps; hclk 137 ps, shift 270 ps | clk_core 314 ps, shift 312 ps; clk_tx 181 ps, shift 258 ps; hclk 137 ps, shift 270 ps |
| Skew within a domain | at most 80 ps | clk_core 73.2 ps; clk_tx 19.6 ps; hclk 5.3 ps | clk_core 73.1 ps; clk_tx 19.6 ps; hclk 5.3 ps |
| Clock-pin slew, TT | at most 60 ps | 44.0 ps | 44.0 ps |
| SLVT share of cells | at most 28% | 5.0% | 5.1% |
| Utilization | 53% at the floorplan | 53.1% planned, 56.5% after routing | 56.5% |
| Outline | 1.5:1, long side west-east | 230.74 x 153.36 um core, 1.505 | unchanged |
| Die area | at most 37,100 um2 | 37,065 um2 | 37,065 um2 |
| Placed cells | about 41,600 at five lanes (Implementation Plan, section 1.1) | 41,629 | 41,667 |
| ECO cells | a few dozen added, none moved | none | 46 added, 8 removed, 0 moved or resized |
| ECO routing | the changed nets only | none | 122 nets routed again, 0 router violations |
| Frozen ports, pins, outline, placement, clock tree | unchanged but the listed cells | none | unchanged but the 8 removed gates and 2 new clock sinks |
| Routing | signals on M1 to M7 | M2 to M7, 0 overflow, 0 router violations | M2 to M7, 0 router violations |
| DRC and LVS | clean | clean | clean |
| Static IR drop | at most 3% per rail | 2.20% (estimate) | 2.20% (estimate) |
| Input throughput | 1.0 beat per clk_core cycle | 1.0 | 1.0 |
| Output throughput | 1.0 beat per clk_tx cycle | 1.0 | 1.0 |
| Hop latency | at most 8 clk_tx cycles | 3 | 3 |
| Line and branch coverage | at least 90% | 97.7% and 96.8% | 97.7% and 96.8% |
| Mutants caught | 26 of 30, 14 of 20 control | 30 of 30, 18 of 20 | 30 of 30, 18 of 20 |
| Gate simulation | every bench run on both netlists | 24 of 24 | 24 of 24 |
| Capture pulses per trigger | exactly 2 full periods | 2, at 1.000 and 1.667 ns (`make occ-sim`) | controllers unchanged |
| Scan shift through every chain | no wrong bit | 8 chains, 0 wrong bits | 8 chains, chain 5 of 1,429 flops, 0 wrong bits |
| Control outputs after reset | never unknown | none unknown | none unknown |
| Hand-off views against sign-off | within 2% of the period | setup and hold equal to sign-off's in all 18 mode, corner and check pairs (0.00 ps apart); LEF, GDS and Liberty read back | the same: 18 of 18 pairs 0.00 ps apart; LEF, GDS and Liberty (411 ports, 1,182 arcs) read back |

Nothing is open against a limit. The points that need watching are listed
with the release below.

Run records are in `runs/` (r13 is the release run of 1.1, r12 the ECO's
trial, r11 the release run of 1.0, r09 the first clean run to pass, r07 the
first five-lane layout), and the documents in `doc/`: the
specification, the interface, the implementation plan, the design review,
the verification summary and the integration notes.

## Release 1.0

Release 1.0 is commit c6affb2. Its clean `make signoff` ran to the end with
`SIGNOFF PASS` (run r11), `signoff run signoff/sfrm.toml --release` on that
build then passed (`SIGNOFF PASS sfrm: 29 passed`, nothing open), and
`.ci/run` passed on it with an empty `HOME` in 1,168 s. Run r13 rebuilt it
under the current locked limits, which add the outline goal, with every
sign-off figure equal to r11's but the RTL simulation time.

The release holds the RTL and its testbench, the constraints of the three
modes, the flow scripts from synthesis to the ECO rounds, the sign-off
configuration and the documents. `make views` builds the hand-off views from
the final database (GDS, abstract LEF, Liberty at SS, TT and FF, the
scan-inserted netlist, SPEF per corner and a standalone SDC per mode and
corner). They are generated, not kept. `make views` now writes those of
1.1, and the integration notes give the figures of 1.1 from run r13.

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

## Release 1.1

Release 1.1 is release 1.0 with one change of function. IRQ_STATUS bit 5,
SWAP_DONE, is set in the clk_core cycle in which a page swap takes effect,
and IRQ_ENABLE bit 5 lets it raise `ahb_irq`, so the host no longer polls
STATUS.SWAP_PENDING (Specification, section 7.4, and Interface, section 7).
No other register, port or timing changes.

Release 1.1 is commit bec195c, "ECO 1.1 stage on the routed 1.0 database",
signed off by run r13: `make signoff` ended with exit 0 after 12,832 s and
the release run passed in 1,659 s. The commits after it change no input of
either sign-off. They take the goals out of CI's `make bench` (the locked
outline goal needs a layout, and CI failed on it at bec195c), let the views'
check find the signed database in an ECO's report, add the picture target,
and write the records and documents. `runs/signoff.csv` holds the figures
that r13's `--record` wrote for both configurations, against which the
release run compared. `.ci/run` passed with an empty `HOME` on c753f88, the
commit of r13's records, in 1,375 s.

![ECO cells of 1.1 highlighted, run r13](doc/images/eco11_cells.png)

The 46 cells that the ECO added are highlighted above, with wires hidden,
in the north-east of the middle band beside the core registers (run r13).

The change is made as an ECO on 1.0's routed database, the way a block
already in the chip floorplan is changed. The RTL, constraints and flow
scripts of 1.0 stay as they were, so `make signoff` still builds and signs
off 1.0 first. The RTL change and the model and testbench change are the
patches `eco/rtl.patch` and `eco/bench.patch`, applied to a copy of the
sources under `build/eco11/src`. The ECO stage (`make eco11`, scripts in
`eco/`) synthesizes the patched RTL, finds the registers whose next state
changed by comparing both netlists register by register, copies only their
fan-in cones into 1.0's final database, stitches the two new scan flops
into chain 5, removes the gates that the change left dead, places the new
cells in free sites beside their fan-in with every 1.0 cell locked, routes
the changed nets incrementally under the route stage's rules, fills and
extracts. Its sign-off configuration is `signoff/sfrm-eco11.toml`, which
includes the locked limits unchanged and adds a frozen table against 1.0's
final database and the ECO's own goals.

What is still open for 1.1 is that of 1.0 (section Release 1.0), and
these points of the ECO:

* The cones are copied whole, so the address decode and the swap condition
  exist twice in the layout, and cone inputs connect to register output
  nets rather than to their buffered copies (the core reset root gains four
  loads).
* The changed-register search compares next-state functions with register
  outputs as free inputs, so a re-encoded state machine would show as many
  changed registers and stop the stage.
* The ECO's detailed routing searches the whole die for about a hundred
  nets, about 15 minutes.
* The rule for a second swap request in the very cycle in which a pending
  swap takes effect was stated to the cycle only in 1.1 (Interface, section
  7.1); the behaviour is 1.0's.

## Tools

The project needs the installed ASAP7 platform of OpenROAD-flow-scripts
(`$FLOW_HOME/platforms/asap7`), Yosys with `read_slang`, OpenROAD, OpenSTA,
Verilator, Icarus Verilog, KLayout, and the sign-off command `signoff`, which
judges the design against `signoff/sfrm.toml` (1.0), `signoff/sfrm-eco11.toml`
(1.1) and the locked limits `signoff/sfrm.limits.toml`.

## Use

The test command, which CI runs, is:

    make ci

It runs the testbench, coverage and mutants through `signoff`, the reference
model's self-test, the clock controller simulation, the four-state reset
simulation, the flow through placement with its constraint, floorplan, SLVT
and clock tree checks, the scan shift simulation on the placed netlist, and
the early sign-off of the placed database, and the testbench on the RTL of
1.1 with the ECO's patches applied. Other targets:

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
| `make signoff` | the whole flow if needed, the whole sign-off on the final layout with its figures recorded in `runs/signoff.csv`, then the project's own final checks, then the same for the 1.1 ECO (`eco11-signoff`) |
| `make views` | the hand-off views of 1.1 from the ECO's layout (`views-write`), then their readback and timing against sign-off (`views-check`); `VIEW_BUILD=build/sfrm SIGNOFF_REPORT=build/signoff/sfrm/report.json` gives 1.0's |
| `make views-tables` | the figure tables of the integration notes, from the views and the sign-off report |
| `make scan-sim` | shift through every chain of the placed netlist |
| `make reset-sim` | four-state reset simulation of the RTL |
| `make eco11` | the 1.1 ECO on `build/sfrm/final.odb`, into `build/eco11/` |
| `make eco11-signoff` | sign-off of the ECO's layout with its figures recorded, then the own checks on it (`eco11-checks`) |
| `make eco11-bench` | the testbench on the patched RTL, which CI runs |
| `make eco11-image` | pictures of the ECO's cells on the layout |

`build/` holds every result and is not kept in the repository. Each stage
runs again only when the content of its inputs changes.
