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

The picture shows the routed chip of run r29 on Metal4 and Metal5 (cells in
grey): the survivor memories of the trellis on the north and west edges,
input buffers and gain memories on the east and south edges, the packer
buffer in the southeast corner, and the pad ring. `make route-image` draws it.

## Status

**Release 2.0 is the declared release: SIGNOFF OPEN, not signed off while signoff's tool row stands.** It is a new layout of
the RTL, which now holds the input clipping status bits (`h_clip` and
`v_clip`, ring bits 134 and 135) and asserts the stream resets on each
domain's own clock. Its figures come from run r29
(`runs/r29_reset_mend_new_layout.rst`): `make gds route-image` in the
development checkout from an empty build folder, the first pass at commit
f3e335e and the ECO stage run again at commit 3dca307 (no other flow input
changed), then the full `signoff run signoff/baq_chip.toml --record` and
the project's checks on the final database. No `make signoff` from a clean
checkout was run for release 2.0.

Changes from release 1.3:

- The soft reset bits and each domain's reset as the other domain sees it
  pass through two-flop data synchronizers into `stream_reset` flops on the
  domain's own clock, so only `rst_n` asserts a reset asynchronously.
  `out_valid` and `out_data` are cleared on a `clk_sample` edge, and the
  drop, clip, long-line and packer drop pulses by the chip reset alone
  (design review, rows S1 to S3).
- The crossing entries of the sign-off configuration list only the
  registers that cross, and every exception's reason says what holds (row
  S4).
- The bench has two new runs (`cut`, `clip_resets`) and checks in every run
  that the recorder outputs change only at `clk_sample` edges; `make -f
  tb/tb.mk stream-reset` checks that each stream reset changes only at its
  own clock's edges. Each of these failed on the RTL before the change
  (commit c10833d) and passes now.
- The clip bits are laid out with the rest, so release 2.0 carries no ECO.

Release 2.0 (run r29; `6_final.odb` SHA-1 `10a58279170f26cf8ff5`, GDS
`a6f175d5e577d1835b7d`):

- Full `signoff run signoff/baq_chip.toml --record`: **SIGNOFF OPEN**,
  28 passed, open only `baq_chip:routing:top_layer` (the tool row);
  DRC (main and extra rules, density) 3 of 3, LVS 25 of 25, setup
  +0.470 ns, hold +0.038 ns, clock-pin slew 115.8 ps, power 133.01 mW, IR
  0.682% / 0.603% (VDD / VSS). Figures in `runs/signoff.csv`.
- Project checks on the final database: floorplan (132 crossings, limit
  132) and its bad case, scan shift on the placed and final netlists
  (1,938/1,938/1,937/1,937 flops), four-state, clock tree (insertion
  2.978 ns, skew 0.429 ns, worst of both modes), output window (margins
  0.921 and 1.828 ns), virus power (133.87 against 122.55 mW), IR at 1.25
  times the virus power (0.852% worst), signal layers and the stream reset
  bench all pass.
- The bench's 12 runs, coverage (lines and branches 100%), mutants (29 of
  30, control 18 of 20) and gate simulation (24 of 24 on the synthesized
  and final netlists) pass in the full sign-off.
- `make handoff` built release 2.0's views from run r29's database and
  sign-off: `make handoff-check` passed 9 of 9 (timing within 10 ps of
  signoff's figures at every corner in both modes; the virus SAIF
  annotating 100% of pins) and `make handoff-check-bad` failed on each of
  the nine spoilt views.
- CI (`.ci/run`) passed 13 of 13 steps on a clean checkout of commit
  578d14c with an empty HOME, in 897 s.

What is open, and why:

- **Signal layers** (`routing:top_layer`): the item counts the chip's own
  62 bond pad ports on TopMetal2 as signal shapes, so it cannot pass for a
  padded chip. Its pending row starts with 'tool:', and `make
  signal-layers` stands in (no signal wire above Metal5). No release is
  therefore signed off, and `--release` fails on this item alone.
- **Goals**: 132 nets cross a macro at placement with a detour over
  100 um, against the goal of none (held by the floorplan check so that
  they cannot grow).
- **Bench limits**: the recorder output timing check compares simulation
  time steps only; the `cut` case places its loads with an output latency
  measured on the RTL, so a latency change fails it rather than passing
  quietly (verification manual).
- **One-invocation run**: no clean `make signoff` was run for release 2.0
  (run r29 ran its stages in the development checkout).

## Targets

Release 2.0's figures come from run r29 (commit 3dca307 for the layout):
the full `signoff run --record` and the project's checks on its final
database. Release 1.3's (run r28, the first ECO on release 1.1's layout)
stand beside them for comparison.

| Target | Limit | Release 2.0 (r29) | Release 1.3 (r28) |
|---|---|---|---|
| throughput per lane (`bench_lane_msps`) | 120 MS/s | 120.03 MS/s | 120.03 MS/s |
| bench, coverage, mutants, gatesim | pass | pass (12 runs; lines and branches 100%, mutants 96.7%) | pass (10 runs on the patched tree) |
| cells | nearest 33,000 with 4 to 8 states | 52,097 logic cells without the synthesis buffers (signoff's `logic_cells`; 105,965 cells in the synthesized netlist), 4 states | 51,933 and 105,834 in the patched RTL's synthesis; the layout is release 1.1's with 65 cells added |
| core utilization (`make check-floorplan`) | 53% | 49.7% in the outline kept from release 1.1 | 49.4% |
| macro crossings | none, or a short list | 132 nets at placement (ratchet in the floorplan check) | 136 at release 1.1's placement |
| core clock setup, slow corner | met at 8.33 ns | met (+0.470 ns) | met (+0.367 ns) |
| hold, every mode and corner | met | met (worst +0.038 ns) | met (worst +0.075 ns) |
| slew, capacitance, fanout | Liberty and SDC limits | pass | pass |
| clock-pin slew at typical | 150 ps | 115.8 ps | 143.4 ps |
| port registers against the clock mean | signoff's clocks check | pass (port skew 0.249 ns) | pass (0.351 ns) |
| clock insertion, skew, both modes (`make clock-tree`) | 3.5 ns, 0.6 ns | 2.978 ns; 0.429 ns (worst of both modes) | 3.118 ns; 0.552 ns (shift), 0.538 ns (func) |
| route overflow | 0 | 0 (global route, every layer) | not measured (ECO) |
| routing rules, opens, shorts | none | none (0 router violations) | none |
| signal layers (`make signal-layers`) | Metal1 to Metal5 | no signal wire above Metal5; signoff's item counts the bond pad ports (tool row) | the same |
| antenna | none | none | none |
| DRC with density | clean, no waiver | clean: main and extra rules with density; 1,061 Pad.fR markers where the kit's bond pads meet their I/O cells are noted and not counted by signoff | clean |
| LVS | clean | clean (25 of 25) | clean (25 of 25) |
| RTL against the final netlist | equal | pass (28,382 of 28,384 compare points proved, 2 on 20,000 random cycles) | pass |
| power on `test=virus` | reported | 133.01 mW (typical) | 132.7 mW (typical) |
| virus power above workload (`make virus-power`) | virus > workload | 133.9 mW against 122.5 mW (ratio 1.092) | 133.6 mW against 122.3 mW |
| static IR drop at the virus power | 1.6% | 0.682% VDD (8.18 mV), 0.603% VSS (7.24 mV) | 0.670% VDD, 0.627% VSS |
| static IR drop at 1.25 x virus power (`make ir-margin`) | 2% (24 mV) | 0.852% worst | 0.837% worst |
| output window c - d, every corner (`make output-window`) | -0.5 to 4.0 ns | margins 0.921 ns and 1.828 ns | margins 1.011 ns and 1.711 ns |
| scan shift, four chains | pass | 1,938/1,938/1,937/1,937 flops, pass on the placed and the final netlist | 1,936/1,936/1,937/1,937 flops |
| four-state outputs after reset (`make fourstate`) | no X | pass | pass |
| stream resets at their own clock's edges (`make -f tb/tb.mk stream-reset`) | pass | pass | fails (the RTL before the change) |

## Earlier releases

Release 1.1 (run r18, RTL frozen at be9a534) was laid out without the
input clipping status bits. Releases 1.2 and 1.3 added them by an ECO on
release 1.1's routed database (`FLOW_VARIANT` `eco1`). Release 2.0 has the
bits in its RTL and is a new layout, so it carries no ECO. The first ECO's
patch, scripts and make files stay in `eco/`, outside the build and CI.
They run at commit 3fbae03, where `make signoff` rebuilds release 1.1 and
the first ECO on it (release 1.3's database by `make eco1`), and the
README of that commit gives their figures. Release 1.2 rebuilds at commit
287f158. The run records in `runs/` keep the history.

## Use

The project needs these tools, installed: the sign-off command `signoff`
(the project's sign-off; only its SIGNOFF PASS signs the chip off),
OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Yosys (with `read_slang`),
Verilator, Icarus, KLayout, with `$PYTHON_EXE` holding its Python module,
and the IHP SG13G2 kit in `$PDK_ROOT`. `build/` holds every generated file
and is not committed.

| Command | What it does |
|---|---|
| `make ci` | the test command, which `.ci/run` calls: model self-checks, case files, `signoff run --only lock,design,bench,coverage,mutants` (coverage at 90% of lines and branches), the flow through placement, `signoff run --early` on the placed database, the floorplan check, the scan shift, four-state and stream reset checks, each check with its bad input |
| `make function` | lock, design, bench, coverage and mutants |
| `make place` | synthesis, floorplan, power grid and placement under `build/flow` |
| `make cases` | regenerates `tests/cases` from the model |
| `make gds` | the flow to the sealed and filled GDS: clock tree with both modes' repair, global and detailed route, the three ECO rounds, final report, seal ring and fill |
| `make checks` | the project's own checks on the latest database (`doc/checks.rst`); `make checks-bad` feeds each a bad input |
| `make -f tb/tb.mk stream-reset` | the stream reset bench: each stream reset changes only at its own clock's rising edges; `stream-reset-bad` runs it on a patched copy that must fail |
| `make signoff` | outside CI: from a clean checkout, the flow to the GDS, `signoff run signoff/baq_chip.toml --record` in full and every project check; stages are stamped, so a second call in the same build folder redoes only the sign-off and checks |
| `make handoff` | after `make signoff`: the hand-off views under `build/handoff` (GDS, netlists with and without supplies, LEF abstract, late and early Liberty at three corners, SPEF, SDC, virus activity, IR maps); `make handoff-check` reads each with its consuming tool and times every corner and mode against signoff's figures |

## Documents

- `doc/baq_chip.rst`: the chip manual (clocks, resets, pipeline, memories, rates).
- `doc/interface.rst`: the specification at the pads and ring registers.
- `doc/integration.rst`: the integration notes: pinout, board timing, clocks, reset, test, power, the hand-off views and the open items.
- `doc/physical.rst`: floorplan, pad ring, power grid, static drop and hot spots, clock plan and fill.
- `doc/checks.rst`: the project's own checks and their last results.
- `doc/verification.rst`: the benches, their cases and runs.
- `doc/design_review.rst`: review findings and the tests that cover them.
- `runs/`: the run table and a record of each deciding run.
