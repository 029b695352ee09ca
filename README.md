# baq_chip

`baq_chip` is a two-lane SAR raw-data compressor in IHP SG13G2. Each lane
(H and V) takes 8-bit I and Q samples at 100 MS/s, measures the power of
every 128-sample range block, applies a range-dependent digital gain kept in
a gain memory, and quantizes I and Q with a 4-state entropy-constrained
trellis-coded quantizer at up to 3 bits per component, or with a scalar
quantizer. A packer merges both lanes' block records into a 16-bit output
stream on a forwarded clock. The core runs at 120 MHz with nine SRAMs in an
84-pad ring. Configuration and status use a serial register ring.

![routed chip](doc/images/baq_chip_routed.png)

The picture shows the routed chip of run r18 on Metal4 and Metal5 (cells in
grey): the survivor memories of the trellis on the north and west edges,
input buffers and gain memories on the east and south edges, the packer
buffer in the southeast corner, and the pad ring. `make route-image` draws it.

## Status

**Not signed off (SIGNOFF OPEN): only signoff's tool row is open.** The
RTL is frozen at commit be9a534 (4 trellis states). Run r18 is the
closing run: `make signoff` from a clean checkout of commit 9c8cab8 with
an empty build folder, 14:22 to 18:12 on 8 threads (1 h 44 min to the
GDS, 1 h 46 min of signoff, 20 min of project checks), exit 0. Commits
after 9c8cab8 change the records, the documents and the text of the
pending row only.

- The full `signoff run signoff/baq_chip.toml --record`, with the DRC
  deck's main and extra rules, gave **SIGNOFF OPEN**: 27 passed, open only
  `baq_chip:routing:top_layer`, the tool row of `signoff/pending`. Setup
  +0.369 ns, hold +0.076 ns, clocks, electrical, DRC, LVS, rtl, power and
  IR pass. Its figures are in `runs/signoff.csv`.
- Every project check passes on r18's database: floorplan and
  utilization, scan shift on the placed and the final netlist, four-state,
  clock tree (skew 0.552 ns, insertion 3.117 ns, both modes), output
  window, virus against workload power, IR at 1.25 times the virus power,
  and signal layers.
- `make handoff` built the hand-off views from r18's database, and `make
  handoff-check` passed 7 of 7 (`make handoff-check-bad` failed on each
  spoilt view).

What is open, and why:

- **Signal layers** (`routing:top_layer`): the item counts the chip's own
  62 bond pad ports on TopMetal2 as signal shapes, so it cannot pass for a
  padded chip. Its pending row starts with 'tool:', and `make
  signal-layers` stands in (no signal wire above Metal5, run r18). Tried
  again with signoff 1.6d on r18: same result. Since `signoff run
  --release` takes no pending row, a release run fails on this item, and
  no release has been declared on r18.
- **Goals**: macro crossings at placement stand at 136 nets against the
  goal of none (held by the floorplan check so that they cannot grow).

Release 1.0 remains declared on commit 79986b4 with run r13's figures.

CI (`.ci/run`, which calls `make ci`) passed 11 of 11 steps on a clean
checkout of commit 9c8cab8 with an empty HOME, in 660 s, and again on
42eb9bb (records and documents after r18), in 828 s.

## Targets

Figures come from run r18 (commit 9c8cab8; `make signoff` from a clean
checkout: the full `signoff run --record` and the project's checks on its
final database) unless a row names another run.

| Target | Limit | Measured | Source |
|---|---|---|---|
| throughput per lane | 120 MS/s | 120.03 MS/s (`bench_lane_msps`) | r18 |
| bench, coverage, mutants, gatesim | pass | pass (lines and branches 100%, mutants 96.7%) | r18 |
| cells | nearest 33,000 with 4 to 8 states | 51,906 logic cells without the synthesis buffers (signoff's `logic_cells`; 105,655 cells in the synthesized netlist, `synth_cells`), 4 states | r18 |
| core utilization | 53% | 49.4% in the outline frozen with the RTL (the goal `die_area_um2` holds it) | r18 (`make check-floorplan`) |
| macro crossings at placement | none, or a short list | 136 nets (ratchet in the floorplan check) | r18 |
| core clock setup, slow corner | met at 8.33 ns | met (+0.369 ns) | r18 |
| hold, every mode and corner | met | met (worst +0.076 ns) | r18 |
| slew, capacitance, fanout | Liberty and SDC limits | pass | r18 |
| clock-pin slew at typical | 150 ps | 143.4 ps | r18 |
| port registers against the clock mean | signoff's clocks check | pass (port skew 0.350 ns) | r18 |
| clock insertion, skew (both modes) | 3.5 ns, 0.6 ns | 3.117 ns; 0.552 ns (shift), 0.535 ns (func) | r18 (`make clock-tree`) |
| route overflow | 0 | 0 (global route, every layer) | r18 |
| routing rules, opens, shorts | none | none (0 router violations) | r18 |
| signal layers | Metal1 to Metal5 | no signal wire above Metal5 (`make signal-layers`); signoff's item counts the bond pad ports (tool row) | r18 |
| antenna | none | none | r18 |
| DRC with density | clean, no waiver | clean: main and extra rules with density; 1,061 Pad.fR markers where the kit's bond pads meet their I/O cells are noted and not counted by signoff | r18 |
| LVS | clean | clean (25 of 25) | r18 |
| RTL against the final netlist | equal | pass (28,346 of 28,348 compare points proved, 2 on 20,000 random cycles) | r18 |
| power on `test=virus` | reported | 132.6 mW (typical) | r18 |
| virus power above workload | virus > workload | 133.5 mW against 122.2 mW (`make virus-power`, ratio 1.092) | r18 |
| static IR drop at the virus power | 1.6% | 0.669% VDD (8.03 mV), 0.627% VSS (7.52 mV) | r18 |
| static IR drop at 1.25 x virus power | 2% (24 mV) | 0.836% worst | r18 (`make ir-margin`) |
| output window c - d, every corner | -0.5 to 4.0 ns | margins 1.011 ns and 1.711 ns | r18 (`make output-window`) |
| scan shift, four chains | pass | 1,935/1,935/1,934/1,934 flops, pass on the placed and the final netlist | r18 |
| four-state outputs after reset | no X | pass | r18 (`make fourstate`) |

## Use

The project needs these tools, installed: the sign-off command `signoff`
(the project's sign-off; only its SIGNOFF PASS signs the chip off),
OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Yosys (with `read_slang`),
Verilator, Icarus, KLayout, with `$PYTHON_EXE` holding its Python module,
and the IHP SG13G2 kit in `$PDK_ROOT`. `build/` holds every generated file
and is not committed.

| Command | What it does |
|---|---|
| `make ci` | the test command, which `.ci/run` calls: model self-checks, case files, `signoff run --only lock,design,bench,coverage,mutants` (coverage at 90% of lines and branches), the flow through placement, `signoff run --early` on the placed database, the floorplan check, the scan shift and four-state checks, each check with its bad input |
| `make function` | lock, design, bench, coverage and mutants |
| `make place` | synthesis, floorplan, power grid and placement under `build/flow` |
| `make cases` | regenerates `tests/cases` from the model |
| `make gds` | the flow to the sealed and filled GDS: clock tree with both modes' repair, global and detailed route, the three ECO rounds, final report, seal ring and fill |
| `make checks` | the project's own checks on the latest database (`doc/checks.rst`); `make checks-bad` feeds each a bad input |
| `make signoff` | outside CI: from a clean checkout, the flow to the GDS, `signoff run signoff/baq_chip.toml --record` in full, and every project check; about 3 h 50 min on 8 threads (run r18: 1 h 44 min to the GDS, 1 h 46 min of signoff, most of it in the DRC decks, 20 min of project checks) |
| `make handoff` | after `make signoff`: the hand-off views under `build/handoff` (GDS, netlists, LEF abstract, Liberty at three corners, SPEF, SDC, virus activity, IR maps), each read once by its consuming tool (`make handoff-check`) |

## Documents

- `doc/baq_chip.rst`: the chip manual (clocks, resets, pipeline, memories, rates).
- `doc/interface.rst`: the specification at the pads and ring registers.
- `doc/integration.rst`: the integration notes: pinout, board timing, clocks, reset, test, power, the hand-off views and the open items.
- `doc/physical.rst`: floorplan, pad ring, power grid, static drop and hot spots, clock plan, ECO and fill.
- `doc/checks.rst`: the project's own checks and their last results.
- `doc/verification.rst`: the bench, its cases and runs.
- `doc/design_review.rst`: review findings and the tests that cover them.
- `runs/`: the run table and a record of each deciding run.
