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

The picture shows the routed chip of run r13 on Metal4 and Metal5 (cells in
grey): the survivor memories of the trellis on the north and west edges,
input buffers and gain memories on the east and south edges, the packer
buffer in the southeast corner, and the pad ring. `make route-image` draws it.

## Status

**Release 1.0, not signed off.** The RTL is frozen at commit be9a534 (4
trellis states). The closing run from a clean checkout is r11 (`make
signoff` on commit 16e0b25): SIGNOFF FAIL, with slack, clocks and electrical
failing and routing open on the tool row; DRC with the extra rules, LVS,
rtl, IR and every other check pass. Runs r12 and r13 then redid the ECO
stage on r11's routed database with the ECO of commits 7000dab and 79986b4
(the stages before the ECO are r11's, with the same inputs). Run r13's
signoff (`signoff run --release` on its database, which leaves out the DRC
deck's extra rules, as signoff does at a release over 10,000 cells) clears
the electrical and clock items and all hold; its verdict is SIGNOFF FAIL
with slack (setup), routing (the tool row, which a release run does not take
as pending) and record (the committed `runs/signoff.csv`, which then still
held run r06's figures) failing, and DRC with density, LVS, rtl, IR, power
and the rest passing.

What is not signed off, and why:

- **Setup**, functional mode, slow corner: -0.126 ns at two endpoints of
  the H lane's I traceback (`code_bits[3]` and `[5]`), on a branch through
  three hold delay cells of the tree stage's repair. It stands in
  `signoff/pending` with its cause; the next step is a smaller delay cell
  on that branch by one more ECO round.
- **Signal layers** (`routing:top_layer`): the item counts the chip's own
  62 bond pad ports on TopMetal2 as signal shapes, so it cannot pass for a
  padded chip. Its pending row starts with 'tool:', and `make
  signal-layers` stands in (no signal wire above Metal5, run r13).
- **Shift-mode clock skew** (the project's own limit, 0.6 ns): 0.763 ns in
  r13 (0.746 ns in r11). The registers behind the sample multiplexer come
  first in shift, and delaying them breaks the shift hold from the sample
  input ports, whose functional setup leaves no room for a delay cell. It
  needs a change at the tree stage.

Release 1.0 is declared on commit 79986b4 (design and flow) with the figures
of run r13 (and r11 where the row says so). `signoff run --release` on r13's
database gave SIGNOFF FAIL, as above: a release allows no open item, and two
stand (the setup miss and the tool row), beside the record item against the
stale file. The full `signoff run --record` on r13's database, with the DRC
deck's extra rules, had not finished when this README was written.

CI (`.ci/run`, which calls `make ci`) passed 11 of 11 steps on a clean
checkout of commit 188aaa3 with an empty HOME, in 773 s.

## Targets

Figures come from run r13 (the ECO stage of commit 79986b4 on r11's routed
database; `signoff run --release` and the project's checks on its final
database) unless a row names r11, the closing run from a clean checkout
(commit 16e0b25), whose `signoff run --record` wrote `runs/signoff.csv`.

| Target | Limit | Measured | Source |
|---|---|---|---|
| throughput per lane | 120 MS/s | 120.03 MS/s (`bench_lane_msps`) | r13 |
| bench, coverage, mutants, gatesim | pass | pass | r13 |
| cells | nearest 33,000 with 4 to 8 states | 51,939 logic cells without the synthesis buffers (105,655 cells in the synthesized netlist, signoff's `synth_cells`), 4 states | r11 |
| core utilization | 53% | 49.4% in the outline frozen with the RTL (the goal `die_area_um2` holds it) | r13 (`make check-floorplan`) |
| macro crossings at placement | none, or a short list | 136 nets (ratchet in the floorplan check) | r13 |
| core clock setup, slow corner | met at 8.33 ns | **-0.126 ns** at 2 endpoints (pending) | r13 |
| hold, every mode and corner | met | met (worst +0.009 ns) | r13 |
| slew, capacitance, fanout | Liberty and SDC limits | pass | r13 |
| clock-pin slew at typical | 150 ps | pass | r13 |
| port registers against the clock mean | signoff's clocks check | pass | r13 |
| clock insertion, skew (both modes) | 3.5 ns, 0.6 ns | 3.128 ns; **0.763 ns in shift** | r13 (`make clock-tree`) |
| route overflow | 0 | 0 | r11 |
| routing rules, opens, shorts | none | none | r13 |
| signal layers | Metal1 to Metal5 | no signal wire above Metal5 (`make signal-layers`); signoff's item counts the bond pad ports (tool row) | r13 |
| antenna | none | none | r13 |
| DRC with density | clean, no waiver | clean: main rules and density (r13 release run), main and extra rules (r11); 1,061 Pad.fR markers where the kit's bond pads meet their I/O cells are noted and not counted by signoff | r13, r11 |
| LVS | clean | clean (25 of 25) | r13 |
| RTL against the final netlist | equal | pass (28,346 of 28,348 compare points proved, 2 on 20,000 random cycles) | r13 |
| power on `test=virus` | reported | 132.6 mW (typical) | r13 |
| virus power above workload | virus > workload | 133.5 mW against 122.2 mW (`make virus-power`, ratio 1.092) | r13 |
| static IR drop at the virus power | 1.6% | 0.669% VDD (8.03 mV), 0.627% VSS (7.52 mV) | r13 |
| static IR drop at 1.25 x virus power | 2% (24 mV) | 0.836% VDD, 0.783% VSS | r13 (`make ir-margin`) |
| output window c - d, every corner | -0.5 to 4.0 ns | margins 0.962 ns and 1.711 ns | r13 (`make output-window`) |
| scan shift, four chains | pass | 1,935/1,935/1,934/1,934 flops, pass on the placed and the final netlist | r13 |
| four-state outputs after reset | no X | pass | r13 (`make fourstate`) |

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
