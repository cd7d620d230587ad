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

The design is not signed off. The flow ends at detailed placement; clock tree
synthesis, routing, GDS and the whole sign-off run are the next work, and
every check that waits on them is listed in `signoff/pending`.

![Placed sfrm, run r02](doc/images/sfrm_place.png)

The placed block of run r02 is shown above. Frame buffer macros fill the north
and south rows with their pins in the channels, the output FIFO's two register
files stand at the east edge, and the logic sits in the middle band.

## Targets and results

The table gives each target against the figure measured so far and the run
that measured it.

| Target | Limit | Measured | Run |
|---|---|---|---|
| clk_core setup at SS, placement | WNS at least -50 ps | +37.7 ps | r02 |
| clk_tx setup at SS, placement | WNS at least -83 ps | +647.3 ps | r02 |
| hclk setup at SS, placement | WNS at least -200 ps | +992.2 ps | r02 |
| Hold at SS and FF | 0 ps | -7.7 ps before repair, SS only | r02 |
| Insertion delay, each clock and mode | at most 350 ps | 493 ps clk_core, 525 ps shift (trial tree) | r02 |
| Skew within a domain | at most 80 ps | 117 ps clk_core (trial tree) | r02 |
| SLVT share of cells | at most 28% | 4.5% | r02 |
| Utilization at the floorplan | 53% | 53.21% | r02 |
| Outline | 1.5:1, long side west-east | 221.24 x 146.88 um, 1.506 | r02 |
| Placed cells | about 48,000 | 23,652 before tree and hold repair | r02 |
| Signal layers | M1 to M7, M8 and M9 power | not routed | |
| Static IR drop | at most 3% per rail | not run | |
| Input throughput | 1.0 beat per clk_core cycle | 1.0 | testbench, workload |
| Output throughput | 1.0 beat per clk_tx cycle | 1.0 | testbench, workload |
| Hop latency | at most 8 clk_tx cycles | 3 | testbench, every run |
| Line and branch coverage | at least 90% | 97.6% and 96.3% | `make bench` |
| Mutants caught | 26 of 30, 14 of 20 control | 26 of 30, 15 of 20 | `make bench` |
| Capture pulses per trigger | exactly 2 full periods | 2, at 1.000 and 1.667 ns | `make occ-sim` |

Run records are in `runs/`, and the documents in `doc/`: the specification,
the interface, the implementation plan, the design review and the integration
notes.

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
model's self-test, the clock controller simulation, the flow through
placement with its constraint, floorplan, SLVT and clock tree checks, and the
early sign-off of the placed database. Other targets:

| Target | Does |
|---|---|
| `make place` | synthesis, scan, floorplan, power grid and placement into `build/sfrm/` |
| `make bench` | testbench, coverage and mutants |
| `make occ-sim` | clock controller simulation |
| `make model-test` | reference model self-test |
| `make early` | sign-off constraint and tap checks on the placed database |
| `make image` | picture of the placed layout |

`build/` holds every result and is not kept in the repository. Each stage
runs again only when the content of its inputs changes.
