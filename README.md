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

The design is not signed off. The whole flow runs from RTL to GDS, and a
whole sign-off run on the first routed layout (run r04) passed 23 checks,
DRC, LVS, routing, equivalence and gate-level simulation among them. It left
open a hold slack of -11 ps, clock-pin and clock-enable slew,
controller B's registers without a tree, IR drop (7.5% against 3%) and the
RTL-to-netlist register match, and clk_core misses the insertion and skew
targets. Every open item is listed in `signoff/pending` with its figure.

![Routed sfrm, run r04](doc/images/sfrm_final.png)

The routed block of run r04 is shown above. Frame buffer macros fill the
north and south rows with their pins in the channels, the output FIFO's two
register files stand at the east edge, and the logic sits in the middle band.

## Targets and results

The table gives each target against the figure measured so far and the run
that measured it. Timing is at the slow corner (SS, 0.63 V, 100 C) with 5%
OCV, hold also at the fast corner, on parasitics extracted from the layout.
Figures that rest on the SRAM macros' typical-only view are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| clk_core setup | WNS at least 0 | +30.8 ps | r04 |
| clk_tx setup | WNS at least 0 | +606.7 ps | r04 |
| hclk setup | WNS at least 0 | +1,086.5 ps | r04 |
| Hold, SS and FF | at least 0 | -11.7 ps clk_core (SS), -7.0 ps scan_clk (FF) | r04 |
| Insertion delay, each clock and mode | at most 350 ps | clk_core 373 ps, shift 382 ps; clk_tx 205 ps; hclk 115 ps | r04 |
| Skew within a domain | at most 80 ps | clk_core 127 ps; clk_tx 52 ps; hclk 4 ps | r04 |
| SLVT share of cells | at most 28% | 4.5% at placement | r02 |
| Utilization at the floorplan | 53% | 53.21%, 56.6% after routing | r02, r04 |
| Outline | 1.5:1, long side west-east | 221.24 x 146.88 um core, 1.506 | r02 |
| Placed cells | about 48,000 | 34,101 | r04 |
| Routing | signals on M1 to M7 | M2 to M7, 0 overflow, 0 router violations | r04 |
| Static IR drop | at most 3% per rail | 7.49% VDD, 5.49% VSS (sign-off, estimate: typical-only macro power) | r04 |
| Input throughput | 1.0 beat per clk_core cycle | 1.0 | testbench, workload |
| Output throughput | 1.0 beat per clk_tx cycle | 1.0 | testbench, workload |
| Hop latency | at most 8 clk_tx cycles | 3 | testbench, every run |
| Line and branch coverage | at least 90% | 97.6% and 96.4% | `make bench` |
| Mutants caught | 26 of 30, 14 of 20 control | 30 of 30, 17 of 20 | `make bench` |
| Capture pulses per trigger | exactly 2 full periods | 2, at 1.000 and 1.667 ns | `make occ-sim` |
| Scan shift through every chain | no wrong bit | 8 chains, 0 wrong bits | `make scan-sim`, r02 placement |
| Control outputs after reset | never unknown | none unknown, 4 release orders | `make reset-sim` |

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
| `make finish` | clock tree, routing and the final database, netlist, SPEF and GDS |
| `make signoff` | the whole sign-off on the final layout, then the project's own final checks |
| `make views` | timing models at SS, TT and FF, abstract LEF, netlist, SPEF and SDC for hand-off |
| `make scan-sim` | shift through every chain of the placed netlist |
| `make reset-sim` | four-state reset simulation of the RTL |

`build/` holds every result and is not kept in the repository. Each stage
runs again only when the content of its inputs changes.
