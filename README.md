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

![Routed sfrm, release 1.3, run r19](doc/images/sfrm_final.png)

The routed five-lane block of release 1.3 (run r19) is shown above. Frame
buffer macros fill the north and south rows with their pins in the channels,
the output FIFO's two register files stand at the east edge, and the logic
sits in the middle band.

## Status

Release 1.3 is commit 29d89e3, run r19. It corrects two faults of 1.2
(section Release 1.3): a core-side AHB access raced by a core reset could
end OKAY with a word that the core never produced, and no sign-off mode
timed `scan_en`. One uninterrupted `make signoff` in a fresh clone with an
empty build folder built it from synthesis to GDS, ended the sign-off with
`SIGNOFF PASS sfrm: 28 passed` with every goal met, and the project's own
checks passed (exit 0 after 7,456 s). `signoff run signoff/sfrm.toml
--release` on that build then passed (`SIGNOFF PASS sfrm: 29 passed`,
record 18 of 18, 1,767 s). `make views` wrote the hand-off views and read
them back within 0.00 ps of sign-off (371 s). `signoff/pending` is empty.
The commits after 29d89e3 change the recorded figures (those of r19),
records, documents and pictures, and no design, constraint or flow file.
`.ci/run` passed with an empty `HOME` on commit 4afd9bf in 1,897 s and on
commit 36420c6 (the run's records) in 1,272 s.

Releases 1.0 (commit c6affb2, run r11), 1.1 (commit bec195c, run r13) and
1.2 (commit 4bc4085, run r18) are signed off. Section Earlier releases
says how to build them.

The RTL was frozen at five lanes at commit efe7aaf and changed since by the
1.1 change request (SWAP_DONE), folded into `rtl/` for 1.2, and by the reset
of the AHB slave's crossing words in 1.3. A later RTL change needs a reason
from a report, a review or a failing test, given in its commit message.

## Targets and results

The table gives each target against the figures of release 1.2, measured
in run r18, and of release 1.3, measured in run r19. Timing is at the slow
corner (SS, 0.63 V, 100 C) with 5% OCV, hold also at the typical and fast
corners, on parasitics extracted from the layout. Figures that rest on the
SRAM macros' typical-only view (paths through the macros, IR drop and
power) are estimates.

| Target | Limit | 1.2 (r18) | 1.3 (r19) |
|---|---|---|---|
| clk_core setup | WNS at least 0 | +23.3 ps | +12.8 ps |
| clk_tx setup | WNS at least 0 | +570.9 ps | +578.8 ps |
| Hold, every mode, SS, TT and FF | at least 0, 10 ps flow margin at FF | +11.0 ps at FF, +17.6 ps at TT | +10.0 ps at FF, +17.6 ps at TT |
| `scan_en` in shift mode | 5 ns input budget against scan_clk | not timed in sign-off | setup +2,119.2 ps at SS, hold +33.9 ps at FF, 9,857 endpoints |
| Core reset during a core-side AHB access | ERROR, or OKAY with the core's word (Interface, section 7.5) | OKAY with zero in 17 of the minresets races | minresets passes |
| Insertion delay, each clock and mode | at most 350 ps | clk_core 301 ps, shift 305 ps; clk_tx 171 ps, shift 241 ps; hclk 136 ps, shift 267 ps | clk_core 289 ps, shift 290 ps; clk_tx 172 ps, shift 246 ps; hclk 161 ps, shift 295 ps |
| Skew within a domain, macro pins included | at most 80 ps | clk_core 57.8 ps; clk_tx 21.5 ps; hclk 1.7 ps | clk_core 45.6 ps; clk_tx 22.3 ps; hclk 37.1 ps |
| Macro clock pins, clk_core | inside the domain's spread | 243.2 to 259.5 ps, ahead of the registers | 243.2 to 256.9 ps, ahead of the registers |
| Hold cells, every stage and round | at most 2,000 | 1,644 (tree 1,291, route 204, ECO 149) | 1,632 (tree 1,365, route 106, ECO 161) |
| Cell area | at most 6,500 um2 | 6,353.5 um2, spares included | 6,338.8 um2, spares included |
| Power of the workload | at most 109.0 mW | 108.48 mW (estimate) | 108.41 mW (estimate) |
| Spare cells | about 1% of placed cells, a cluster within 20 um of every logic cell | 45 clusters, 450 spares and 45 ties (1.27%), farthest logic cell 17.69 um | 45 clusters, 450 spares and 45 ties (1.27%), farthest logic cell 17.74 um |
| Die, core, pins and pin order | equal to 1.1 and 1.2 | equal: 409 signal and 2 supply pins, 0 lines differ | equal: 409 signal and 2 supply pins, 0 lines differ |
| SLVT share of cells | at most 28% | 5.8% | 6.1% |
| Placed cells | as planned (Implementation Plan, section 1.1) | 35,572 | 35,376 |
| Routing | signals on M1 to M7 | M2 to M7, 0 overflow, 0 router violations | M2 to M7, 0 overflow, 0 router violations |
| DRC and LVS | clean | clean | clean |
| Static IR drop | at most 3% per rail | 2.19% (estimate) | 2.20% (estimate) |
| Input throughput | 1.0 beat per clk_core cycle | 1.0 | 1.0 |
| Output throughput | 1.0 beat per clk_tx cycle | 1.0 | 1.0 |
| Hop latency (Interface, section 3.2) | at most 8 clk_tx cycles | 2 | 2 (testbench figure `hop_latency_cycles` 3, one edge more) |
| Line and branch coverage | at least 90% | passed (coverage 3 of 3) | passed (coverage 3 of 3) |
| Mutants | as locked | passed (4 of 4) | passed (4 of 4), the same two survivors |
| Gate simulation | every bench run on both netlists | 24 of 24 | 24 of 24 |
| Capture pulses per trigger | exactly 2 full periods | controllers unchanged | controllers unchanged, controller simulation passed in CI |
| Scan shift through every chain | no wrong bit | 8 chains as reordered on the tree, 0 wrong bits | 8 chains as reordered on the tree, 0 wrong bits |
| Control outputs after reset | never unknown | none unknown | none unknown |

Run records are in `runs/` (r19 is the release run of 1.3, r18 that of
1.2, r16 and r17 its earlier clean runs, r15 the tree trials, r14 the hold
census of 1.1, r13 the release run of 1.1, r11 that of 1.0), and the
documents in `doc/`: the specification, the interface, the implementation
plan, the design review, the verification summary and the integration
notes.

## Release 1.3

Release 1.3 keeps the register map, outline, pins, pin order and
implementation of 1.2, and changes the following:

* The AHB slave's response words (`response_data`, `response_error`) are
  kept out of the core reset, and its request words (`held_addr`,
  `held_write`, `held_size`, `held_wdata`) out of the AHB reset. A word
  that crosses with the request and acknowledge handshake then survives a
  reset of its own domain while the other side can still take it, so a
  core-side read raced by a core reset ends with ERROR or with the word
  that the core read, and a refused plan write always ends with ERROR
  (Interface, section 7.5). The testbench's minresets run races 72 such
  accesses and passes.
* Shift mode's sign-off constraints leave `scan_en` and `test_at_speed`
  free and time them against scan_clk with the 5 ns budget of the test
  pins, so the scan enable is signed off from its pin to every scan flop,
  clock gate and controller.

The machine held no routed database of 1.2, and an ECO on it would have
rebuilt and signed off 1.2 first, so 1.3 was laid out as a new run from
synthesis in 1.2's outline and pins (`make check-pins`). The chip needs new
views of the block (integration notes, section 12), and no floorplan, bus,
clock or software change.

## Implementation since release 1.2

Release 1.1 spent about a fifth of its placed cells on hold repair, mostly
chains of buffers ahead of the macro inputs and on the scan paths, and had
no spare cells (run r14). Release 1.2 kept the function, outline, pins and
pin order of 1.1 and changed the implementation as below, and 1.3 keeps
every point:

* The macro clock pins are taken one level up the clock tree and aimed 30 ps
  ahead of the registers of their clock, never ahead of the earliest one,
  so a register's clock-to-output covers most of the macros' 50 ps hold
  (Implementation Plan, section 3.5).
* The hold repair alone may use the HB delay cells, so an input that stays
  short takes one cell rather than a chain.
* The scan chains are reordered on the built tree, one leaf driver's
  registers after another, so most shifts share their clock path
  (Implementation Plan, section 3.6).
* Spare cell clusters of scan flops, NAND2, NOR2, inverters, AOI22, OAI22,
  an AO22 as the 2:1 multiplexer and a buffer, with tied inputs and open
  outputs, are placed after global placement and kept through repair
  (Implementation Plan, section 2.6). `make spares-image` draws them.
* The die, core and every pin keep 1.1's places, read from a table written
  from 1.1's final layout (`constraints/pins_release_1.1.txt`), and
  `make check-pins` compares the layout with it.
* The ECO and finishing stages read the constraints after the extracted
  wires, and the flow takes scan_clk's port reference at the fast corner,
  so that the ECO's hold repair sees the scan inputs as sign-off does
  (Implementation Plan, section 5).

The change was reviewed once more by a reviewer who had no part in it, and
its four findings are rows K1 to K4 of the design review. The first routed
trial (run r15) also showed that the chain reorder could move logic loads
of a shared buffer to a new chain tail, which the sign-off's equivalence
check caught; the reorder now keeps every functional fanout.

![Spare clusters of run r19](doc/images/spare_clusters.png)

Known weaknesses of 1.3:

* Setup at SS moves with placement between runs of one netlist: +6.3 ps in
  r17 and +23.3 ps in r18 of 1.2, and +12.8 ps in r19 of 1.3.
* The placement's repair spreads `scan_en` as a string of buffers that
  each drive about 30 loads and the next one, so the farthest scan flop is
  42 cells and 2.65 ns from the pin at SS. The 5 ns budget is met with
  2.1 ns to spare (run r19, section 4).
* The AHB reset case of the held request words is not reached by any
  test, since clk_core takes them before an AHB reset can clear the
  request (verification summary, section 8).
* DRT-1231 stopped the ECO stage's first routing attempt once in runs r16
  and r17, always on an M2-drawn pin of a descriptor queue flop, and the
  second attempt finished clean. It did not appear in r18 or r19. The
  stored access point of that pin differs from its neighbours', and the
  trigger inside the router is not known.
* The spare cover of the free places takes 45 clusters, 1.3% of the placed
  cells rather than about 1%.
* The spare clusters hold one NAND, NOR, AOI22, OAI22, multiplexer and
  buffer each, so a larger fix takes cells from the next cluster. The spare
  check describes the unused pool, so a metal-only change must rename the
  spares it uses out of the `spare_*` pattern.
* The tree and route stages pick the port reference registers before their
  final parasitics, and the ECO stage corrects the hold that this leaves.
* The known weaknesses of 1.0 stand where later releases did not change
  them: paths through the macros, IR drop and power rest on typical-only
  macro views, LVS traces metal without device extraction, and two control
  mutants are argued unreachable (verification summary, section 4).

## Earlier releases

Release 1.0 is commit c6affb2, release 1.1 is commit bec195c and release
1.2 is commit 4bc4085. Each builds and signs off from its own clone with
`make signoff` (1.1 adds the ECO stage on 1.0's layout and
`signoff/sfrm-eco11.toml`, which run at commit bec195c). None of these
commits passes the lock's testbench comparison any more, because the
locked testbench now holds the minresets races of 1.3. Their runs r11, r13
and r18 passed under the lock of their time, and 1.2's RTL fails the
present minresets run with 17 errors.

## Engineering changes

A change of function after release 1.3 is made as an ECO on 1.3's routed
database, as release 1.1 was made on 1.0's, so `make signoff` still builds
and signs off 1.3 first. Each ECO has a folder `eco/NAME/` with the RTL
change `rtl.patch`, an optional model and testbench change `bench.patch`,
and its own settings `config.tcl` (Implementation Plan, section 7).
`make eco-layout ECO_NAME=NAME` applies the patches to a copy of the
sources, synthesizes them, finds the changed registers, copies their fan-in
cones into `build/sfrm/final.odb`, places the new cells with every 1.3 cell
locked, routes the changed nets and finishes, all in `build/NAME/`. Without
the patch or settings it stops at once and names the missing file. Its
sign-off configuration `signoff/sfrm-NAME.toml` includes the locked limits
and a frozen table against 1.3's final database.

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
simulation, the flow through placement with its constraint, floorplan, pin,
spare, SLVT and clock tree checks, the scan shift simulation on the placed netlist, and
and the early sign-off of the placed database. Other targets:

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
| `make signoff` | the whole flow if needed, the whole sign-off on the final layout with its figures recorded in `runs/signoff.csv`, then the project's own final checks (constraints, pins, spares, SLVT, clock tree, hold cells, scan and reset simulations) |
| `make views` | the hand-off views from the final layout (`views-write`), then their readback and timing against sign-off (`views-check`) |
| `make views-tables` | the figure tables of the integration notes, from the views and the sign-off report |
| `make scan-sim` | shift through every chain of the placed netlist |
| `make reset-sim` | four-state reset simulation of the RTL |
| `make check-pins` | die, core and pins against 1.1's table |
| `make check-spares` | the spare clusters and their reach from every logic cell |
| `make hold-cells` | hold cells of every stage by endpoint class on the final layout, at most 2,000 |
| `make spares-image` | picture of the spare clusters on the final layout |
| `make eco-layout ECO_NAME=NAME` | the ECO of `eco/NAME/` on `build/sfrm/final.odb`, into `build/NAME/` |
| `make eco-signoff ECO_NAME=NAME` | sign-off of the ECO's layout, then the own checks on it |
| `make eco-bench ECO_NAME=NAME` | the testbench on the patched sources |

`build/` holds every result and is not kept in the repository. Each stage
runs again only when the content of its inputs changes.
