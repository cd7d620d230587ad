# sfrm: DVB-S2X superframe framer

sfrm is the superframe framer of one carrier chain in a beam-hopping gateway
modulator, in ASAP7 at 1.0 GHz. It takes coded and mapped frames with their
descriptors on a 96-bit AXI4-Stream port, buffers them in sixteen 256x64
SRAMs, packs them with superframe headers, PL headers, pilot blocks and dummy
frames into 612,540-symbol superframes, scrambles each dwell of an AHB-written
hopping plan with its beam's Gold code, and hands four symbols per cycle to a
600 MHz output domain that starts each dwell on a hop strobe. The block has
three functional clocks plus scan_clk, full scan, and two on-chip clock
controllers, and is placed eight times on the chip.

The block is signed off. `make signoff` in a fresh clone with an empty
build folder (run r06) rebuilt it from RTL to GDS, ECO stage included, and
the sign-off command ended with `SIGNOFF PASS sfrm: 28 passed` in every
mode (func, shift, capture) at SS, TT and FF. The ECO stage stopped in the
first two attempts, and the finished run reused that clone's stages up to
routing, whose inputs had not changed (run r06, section 1). The project's own checks on the final layout
passed too: insertion and skew of every clock in every mode, the SLVT
share, the scan shift through all eight chains and the four-state reset
simulation. `signoff/pending` is empty.

The RTL is frozen at the commit "Synthesis keeps register names; packer
registers symbol signs only". A later RTL change needs a reason from a
report, a review or a failing test, given in its commit message.

![Routed sfrm, run r06](doc/images/sfrm_final.png)

The routed block of run r06 is shown above. Frame buffer macros fill the
north and south rows with their pins in the channels, the output FIFO's two
register files stand at the east edge, and the logic sits in the middle band.

## Targets and results

The table gives each target against the figure measured and the run that
measured it. Timing is at the slow corner (SS, 0.63 V, 100 C) with 5% OCV,
hold also at the typical and fast corners, on parasitics extracted from the
layout. Figures that rest on the SRAM macros' typical-only view (paths
through the macros, IR drop and power) are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| clk_core setup | WNS at least 0 | +23.0 ps | r06 |
| clk_tx setup | WNS at least 0 | +582.0 ps | r06 |
| hclk setup | WNS at least 0 | +1,077.1 ps | r06 |
| Hold, every mode, SS, TT and FF | at least 0 | +5.3 ps (shift, FF) | r06 |
| Insertion delay, each clock and mode | at most 350 ps | clk_core 296 ps, shift 301 ps; clk_tx 183 ps, shift 259 ps; hclk 139 ps, shift 219 ps | r06 |
| Skew within a domain | at most 80 ps | clk_core 53.6 ps; clk_tx 13.2 ps; hclk 3.0 ps | r06 |
| Clock-pin slew, TT | at most 60 ps | 42.8 ps | r06 |
| SLVT share of cells | at most 28% | 5.3% | r06 |
| Utilization at the floorplan | 53% | 53.3% of cells and macros, 53.8% with taps, 56.0% after routing | r06 |
| Outline | 1.5:1, long side west-east | 221.62 x 146.88 um core, 1.509 | r06 |
| Placed cells | about 48,000 | 30,944 | r06 |
| Routing | signals on M1 to M7 | M2 to M7, 0 overflow, 0 router violations | r06 |
| DRC and LVS | clean | clean | r06 |
| Static IR drop | at most 3% per rail | 1.55% VDD, 1.68% VSS (estimate) | r06 |
| Input throughput | 1.0 beat per clk_core cycle | 1.0 | testbench, workload |
| Output throughput | 1.0 beat per clk_tx cycle | 1.0 | testbench, workload |
| Hop latency | at most 8 clk_tx cycles | 3 | testbench, every run |
| Line and branch coverage | at least 90% | 97.6% and 96.3% | r06 |
| Mutants caught | 26 of 30, 14 of 20 control | 30 of 30, 17 of 20 | r06 |
| Capture pulses per trigger | exactly 2 full periods | 2, at 1.000 and 1.667 ns | `make occ-sim` |
| Scan shift through every chain | no wrong bit | 8 chains, 0 wrong bits | r06 |
| Control outputs after reset | never unknown | none unknown, 4 release orders | r06 |

The placed cell count is below the planned 48,000 because the units
synthesize to about 24,000 cells rather than the plan's 31,000, and the
balanced clock tree needs 5,768 hold buffers rather than the planned 9,600 (run r02,
section 5, and run r06). Three control mutants survive. Each is traced to
its effect in the verification summary, section 4, and none changes a port
under inputs that the specification allows.

Run records are in `runs/`, and the documents in `doc/`: the specification,
the interface, the implementation plan, the design review, the verification
summary and the integration notes.

## Tools

The project needs the installed ASAP7 platform of OpenROAD-flow-scripts
(`$FLOW_HOME/platforms/asap7`), Yosys with `read_slang`, OpenROAD, Verilator,
Icarus Verilog, KLayout, and the sign-off command `signoff`, which judges the
design against `signoff/sfrm.toml` and the locked limits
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
| `make finish` | clock tree, routing, the ECO repair on the routed database, and the final database, netlist, SPEF and GDS |
| `make signoff` | the whole flow if needed, the whole sign-off on the final layout with its figures recorded in `runs/signoff.csv`, then the project's own final checks |
| `make views` | timing models at SS, TT and FF, abstract LEF, netlist, SPEF and SDC for hand-off |
| `make scan-sim` | shift through every chain of the placed netlist |
| `make reset-sim` | four-state reset simulation of the RTL |

`build/` holds every result and is not kept in the repository. Each stage
runs again only when the content of its inputs changes.
