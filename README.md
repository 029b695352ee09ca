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

The picture shows the routed chip of run r16 on Metal4 and Metal5 (cells in
grey): the survivor memories of the trellis on the north and west edges,
input buffers and gain memories on the east and south edges, the packer
buffer in the southeast corner, and the pad ring. `make route-image` draws it.

## Status

**Not signed off.** The RTL is frozen at commit be9a534 (4 trellis states).
The design and flow now stand at commit 8c140e5, whose changes since
release 1.0 (commit 79986b4, figures of run r13) are in the ECO stage only.
Run r16 built everything up to the routed database once, from a clean
checkout of 838b453 with an empty build folder; the ECO stage was then
redone in the same folder on 8c140e5 (the stages before it read nothing
that changed, so the content stamps kept them). This is not a `make
signoff` from a clean checkout of the final commit, which closure needs; that run has not been made.

`signoff run --release` on r16's database: SIGNOFF FAIL, 27 passed, with
only routing (the tool row, which a release does not take as pending) and
record (its figures not yet written to `runs/signoff.csv`) failing. Setup
(+0.382 ns), hold (+0.019 ns), clocks, electrical, DRC with density (main
rules), LVS, rtl, IR and power pass. The full `signoff run
signoff/baq_chip.toml --record` on r16's database, with the DRC deck's
main and extra rules (1 h 45 min of DRC), gave **SIGNOFF OPEN**: 27
passed, open only `baq_chip:routing:top_layer`, the tool row of
`signoff/pending`. Its figures are in `runs/signoff.csv`.

What is not signed off, and why:

- **Clock skew** (the project's own limit, 0.6 ns, `make clock-tree`):
  0.643 ns in both modes in r16 (0.597 ns in r15, 0.593 ns in r14). The
  sample registers now sit inside the `clk_core` window in shift, but the
  ECO's clock buffer on the H lane's block gate net and its routing of the
  trunk nets again took the latest register 51 ps later than in r15 (run
  r16's record gives the next steps).
- **Signal layers** (`routing:top_layer`): the item counts the chip's own
  62 bond pad ports on TopMetal2 as signal shapes, so it cannot pass for a
  padded chip. Its pending row starts with 'tool:', and `make
  signal-layers` stands in (no signal wire above Metal5, run r16). Tried
  again with signoff 1.6d on r16: same result.
- **The closing run**: no `make signoff` from a clean checkout of 8c140e5
  with an empty build folder has been run; r16 redid the ECO stage on it
  in a build folder whose earlier stages came from 838b453.

Release 1.0 remains declared on commit 79986b4 with run r13's figures, and
its hand-off views rest on r13's database; no hand-off was built from r16.

CI (`.ci/run`, which calls `make ci`) passed 11 of 11 steps on a clean
checkout of commit 2a07a18 with an empty HOME, in 651 s.

## Targets

Figures come from run r16 (commit 8c140e5; `signoff run --release` and the
project's checks on its final database) unless a row names another run:
r11 is the last `make signoff` from a clean checkout (commit 16e0b25),
whose `signoff run --record` wrote `runs/signoff.csv` until r16's.

| Target | Limit | Measured | Source |
|---|---|---|---|
| throughput per lane | 120 MS/s | 120.03 MS/s (`bench_lane_msps`) | r16 |
| bench, coverage, mutants, gatesim | pass | pass | r16 |
| cells | nearest 33,000 with 4 to 8 states | 51,939 logic cells without the synthesis buffers (105,655 cells in the synthesized netlist, signoff's `synth_cells`), 4 states | r11 |
| core utilization | 53% | 49.4% in the outline frozen with the RTL (the goal `die_area_um2` holds it) | r16 (`make check-floorplan`) |
| macro crossings at placement | none, or a short list | 136 nets (ratchet in the floorplan check) | r16 |
| core clock setup, slow corner | met at 8.33 ns | met (+0.382 ns) | r16 |
| hold, every mode and corner | met | met (worst +0.019 ns) | r16 |
| slew, capacitance, fanout | Liberty and SDC limits | pass | r16 |
| clock-pin slew at typical | 150 ps | 141.4 ps | r16 |
| port registers against the clock mean | signoff's clocks check | pass | r16 |
| clock insertion, skew (both modes) | 3.5 ns, 0.6 ns | 3.212 ns; **0.643 ns** in both modes (0.597 ns in r15) | r16 (`make clock-tree`) |
| route overflow | 0 | 0 | r11 |
| routing rules, opens, shorts | none | none | r16 |
| signal layers | Metal1 to Metal5 | no signal wire above Metal5 (`make signal-layers`); signoff's item counts the bond pad ports (tool row) | r16 |
| antenna | none | none | r16 |
| DRC with density | clean, no waiver | clean: main and extra rules with density (r16 full run, and r11); 1,061 Pad.fR markers where the kit's bond pads meet their I/O cells are noted and not counted by signoff | r16, r11 |
| LVS | clean | clean (25 of 25) | r16 |
| RTL against the final netlist | equal | pass (28,346 of 28,348 compare points proved, 2 on 20,000 random cycles) | r16 |
| power on `test=virus` | reported | 132.7 mW (typical) | r16 |
| virus power above workload | virus > workload | 133.5 mW against 122.2 mW (`make virus-power`, ratio 1.092) | r16 |
| static IR drop at the virus power | 1.6% | 0.669% VDD (8.03 mV), 0.627% VSS (7.52 mV) | r16 |
| static IR drop at 1.25 x virus power | 2% (24 mV) | 0.837% worst | r16 (`make ir-margin`) |
| output window c - d, every corner | -0.5 to 4.0 ns | margins 1.010 ns and 1.713 ns | r16 (`make output-window`) |
| scan shift, four chains | pass | 1,935/1,935/1,934/1,934 flops, pass on the placed and the final netlist | r16 |
| four-state outputs after reset | no X | pass | r16 (`make fourstate`) |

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
| `make signoff` | outside CI: from a clean checkout, the flow to the GDS, `signoff run signoff/baq_chip.toml --record` in full, and every project check; about 3 h 35 min on 8 threads (run r11: 1 h 24 min to the GDS, 2 h 10 min of signoff, 1 h 53 min of it in the DRC decks) |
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
