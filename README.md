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

**Release 1.1 is declared: SIGNOFF OPEN, not signed off while signoff's
tool row stands.** Its design and flow are those of commit 9c8cab8 (RTL
frozen at be9a534, 4 trellis states); the documents of release 1.1 are
those of the commit that carries this text. Its figures come from run r18,
`make signoff` from a clean checkout of 9c8cab8 with an empty build folder
(exit 0). Run r19 built the same design again from a clean checkout of
1d9ea45 (the lock copy added, no flow change) with the lock beside it: its
detailed route wrote the same database hash as r18 (`9d507ad33e1e164d9c0c`)
and its sign-off gave r18's figures.

- The full `signoff run signoff/baq_chip.toml --record` of r18, with the
  DRC deck's main and extra rules, gave **SIGNOFF OPEN**: 27 passed, open
  only `baq_chip:routing:top_layer`, the tool row of `signoff/pending`.
  Setup +0.369 ns, hold +0.076 ns, power 132.62 mW, IR 0.669% (VDD) and
  0.627% (VSS). Its figures are in `runs/signoff.csv`.
- `signoff run signoff/baq_chip.toml --release` on r19's database gave
  **SIGNOFF FAIL**: 29 passed, failed only `routing` (the same
  `top_layer` item, since a release run takes no pending row). Every other
  item passed, the lock item included. Its DRC ran the main rules only,
  since signoff runs the kit's extra rules in a release run only below
  10,000 cells.
- Every project check passes on r18's database: floorplan and
  utilization, scan shift on the placed and the final netlist, four-state,
  clock tree (skew 0.552 ns, insertion 3.117 ns, both modes), output
  window, virus against workload power, IR at 1.25 times the virus power,
  and signal layers.
- `make handoff` built the hand-off views from r19's database, and `make
  handoff-check` passed 9 of 9: every view read by its consuming tool, the
  power-aware netlist linked with its supply pads and counted against the
  database, the recorder window computed from the Liberty models, and each
  corner and mode timed in a session of its own against signoff's figures
  (all twelve equal to the picosecond). `make handoff-check-bad` failed on
  each of the nine spoilt views.

The utilization of 49.4% lies below the 53% that the core was sized for.
Run r04 derived the core from the netlist of the frozen RTL (run r03:
52,250 logic cells, 963,229 um2 at the floorplan with tie cells and scan
flops) at 53% of the rows that the first macro arrangement left, and
rounding to sites and rows gave 1,754.88 x 1,757.70 um in a 2,460 um die.
`flow/floorplan.py` keeps that outline and checks only that a netlist
still fits it. Run r08 then set the SRAM pairs back to back, which takes
about 102,000 um2 fewer rows for halos, and later synthesis gives 0.9% less
cell area (51,939 logic cells, 954,776 um2), so the same outline now holds
954,776 um2 of cells in 1,933,071 um2 of free rows. A core derived afresh
for 53% would measure 1,719.36 x 1,719.90 um, and the die would shrink
only to 2,425 um, which the pad ring then sets.

Changes since release 1.0 (commit 79986b4, run r13, where setup missed
by 0.126 ns and the project's shift skew check by 0.163 ns):

| Figure | Release 1.0 (r13) | Release 1.1 (r18) |
|---|---|---|
| setup, func, slow | -0.126 ns | +0.369 ns |
| hold, every mode and corner | +0.009 ns | +0.076 ns |
| clock skew, shift | 0.763 ns | 0.552 ns |
| clock-pin slew at typical, signoff's clocks check (150 ps) | pass (figure not recorded) | pass, 143.4 ps |

The ECO on the routed database became three rounds: the functional round,
the shift round (clock multiplexer taps, buffers at the slow clock pins
alone, shift hold at the scan and sample port data pins) and a final hold
round on the routed wires (runs r14 to r17).

What is open, and why:

- **Signal layers** (`routing:top_layer`): the item counts the chip's own
  62 bond pad ports on TopMetal2 as signal shapes, so it cannot pass for a
  padded chip. Its pending row starts with 'tool:', and `make
  signal-layers` stands in (no signal wire above Metal5, run r18). Tried
  again with signoff 1.6d on r19: same result. The chip is therefore not
  signed off, and `--release` fails on this item alone.
- **Goals**: macro crossings at placement stand at 136 nets against the
  goal of none (held by the floorplan check so that they cannot grow). Run
  r18's record lists them by macro and kind.

**Release 1.2 (first ECO, input clipping status bits 134 and 135): built
on release 1.1's database, not declared.** Run r26 (`runs/r26_clean_signoff_two_configs.rst`)
is `make signoff` from a clean checkout of commit 287f158 with an empty
build folder and both configurations, started at 23:04. At this commit it
had rebuilt release 1.1 with every database equal to run r19's (route hash
`9d507ad33e1e164d9c0c`, final database SHA-1 `760a0ede46dc5cbb9fd1`) and
its GDS equal record for record but for the dates, in 4 h 24 min (run r18:
1 h 44 min; the machine is about 2.5 times slower than it was then); the
release's full sign-off had passed every item that had ended but the tool
row (LVS 25 of 25 included; DRC running), the ECO's final database
equalled run r25's (SHA-1 `ed033af2e44b967525ec`), and the ECO's full
sign-off had passed every item that had ended (frozen 5 of 5, electrical,
slack, clocks, IR, LVS among them) with routing open on its tool row. Both
sign-offs were still waiting on their DRC's single-core extra-rule
partitions when the session's end stopped the run, so neither has a
verdict and the project's checks did not run. The whole target takes longer on this machine as it is now than
a session lasts, so release 1.2 is not declared. Run r25 (commit 705c273
on run r19's database, from the working tree) is the ECO's last complete
layout: its full signoff run passed every item that ended, with routing
open on its tool row, but its DRC had not ended when that session stopped.

CI (`.ci/run`, which calls `make ci`) passed 17 of 17 steps on a clean
checkout of commit 6be0d2b with an empty HOME, in 1904 s, beside run r25's
sign-off and run r24's resumed GDS on the same machine.

## First ECO (release 1.2, in progress)

The first ECO adds the input clipping status bits `h_clip` (ring bit 134)
and `v_clip` (bit 135), sticky flags of a full-scale sample taken into a
line (`doc/interface.rst`). It is made on the routed and signed-off
database of release 1.1, as `FLOW_VARIANT` `eco1` of the same flow, so that
the frozen RTL and scripts still rebuild the release:

- `eco/clip_status.patch` is the RTL, model and bench change, applied to a
  copy of the frozen tree by `make eco-tree`. The patched bench adds the
  clip case (`+test=clip`). CI builds the copy, checks that a moved tree
  stops it, and runs the patched model, cases, lock, design and bench.
- `eco/clip_status.tcl` adds the 56 cells of the patched RTL (8 scan flops
  and 48 gates) in free sites beside the logic that they join, on clock
  leaves chosen by rule, in the chains by a balanced assignment, and routes
  only the changed nets. `eco/clip_scan_hold.tcl` mends shift hold at the
  stitched scan inputs. `make eco1` runs the ECO on a built release, and
  `make signoff` runs it beside the release's sign-off.
- `signoff/baq_chip_eco1.toml` includes the locked limits of its name and
  freezes ports, pins, pin order, outline and placement against the
  released database.

Status at this commit (run r25, `runs/r25_eco1_per_gate_siting.rst`; runs
r21 to r24 before it):

- Run r21 (the first complete ECO database) failed signoff's electrical
  item on a ninth load (mended in c164ca5, run r22) and the floorplan
  check on one new macro crossing (lane H's I detector south of the
  survivor memories read `sample_i[7]`, whose loads all lie north).
- Run r23 (commit 11ce2e4, `clear_site`) moved that detector past the
  memories' east end: the floorplan check passed (140 of 140), but the
  reroute of the sample bits took `sample_i[5]` to 338 fF against 300.
- Run r25 (commit 705c273) sites each detector gate by itself, so only the
  gate that reads bit 7 of I (the sign term, now bit 7 against bit 0)
  stands past the memories' end. The edit added 56 cells and 12 antenna
  diodes and routed 401 nets with 0 router violations; the scan-hold round
  added 3 delay cells; 357 fill cells gave way (`eco/fill_given_way.txt`,
  written from this run).
- The full `signoff run signoff/baq_chip_eco1.toml --record` on r25,
  started at 19:10: every item that had ended at this commit passed (lock,
  design, bench, coverage, mutants, gate simulation, equivalence, frozen,
  electrical 19 of 19, slack 36 of 36, clocks, power, IR, LVS 25 of 25,
  rtl); routing is open on its tool row; DRC had not ended.
- Project checks on r25's database: floorplan (140 crossings, as the
  release's final database), clip case on the final netlist (and its
  failure on the release's), scan shift on the final netlist, four-state,
  clock tree (skew 0.582 ns, insertion 3.118 ns), output window (1.011 and
  1.710 ns), virus power (133.6 against 122.3 mW, patched bench) and
  signal layers pass; IR at 1.25 times the virus power waits for the
  full run's report. `eco1-fill-same` failed against
  r21's list and passes against the list now committed from r25.
- Run r24, `make signoff` from a clean checkout of 11ce2e4, rebuilt release
  1.1 through detailed route and the functional and shift ECO rounds with
  databases equal to run r19's byte for byte (route hash
  `9d507ad33e1e164d9c0c`), and was then stopped at 18:35 by a script of
  this session meant to stop only its ECO part (it matched the recipe's
  own text); no sign-off or check of r24 ran. `make gds`, started again in the same
  checkout and build folder, redid those rounds and wrote the release's
  final database with run r19's SHA-1 (`760a0ede46dc5cbb9fd1`).
- signoff's frozen item compares netlists without fill, so the fill cells
  that gave way are listed in `eco/fill_given_way.txt` and not under
  `frozen.except`, where a name that matches no change fails.

`make handoff` now builds the views from the ECO's database (release 1.2)
and its signoff output; tried on run r21's database, `make handoff-check`
passed 9 of 9 and `make handoff-check-bad` failed on each of the nine
spoilt views. It has not been run on r25's database. Release 1.1's views
come from `make handoff HANDOFF_VARIANT=base HANDOFF_SIGNOFF=build/signoff/baq_chip
HANDOFF_TREE=. HANDOFF_TREE_TARGET=`.

Open for release 1.2: `make signoff` from a clean checkout with both
configurations to its end. Run r26 shows that on this machine as it is now
the target takes about nine to ten hours (4 h 24 min to the release's GDS,
then the ECO's layout and its sign-off, whose DRC runs its extra rules on
one core for about three hours), longer than a session; the hand-off from
the declared database.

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
| `make signoff` | outside CI: from a clean checkout, the release's flow to the GDS, `signoff run signoff/baq_chip.toml --record` in full and every project check, and beside them the first ECO on that database, `signoff run signoff/baq_chip_eco1.toml --record` and the same checks on its database; the release part took 1 h 44 min to the GDS and 1 h 46 min of sign-off on 8 threads in run r18 (unloaded) and 4 h 24 min to the GDS in run r26 on the same machine since slowed; the whole target has not yet run to its end (run r24 was stopped; run r26 had not ended at this commit) |
| `make eco1` | on a built release: the patched tree, its synthesis, the ECO's edit, route and GDS (`FLOW_VARIANT` `eco1`); `make eco1-signoff` and `make eco1-checks` judge it |
| `make handoff` | after `make signoff`: the hand-off views of release 1.2 (the first ECO's database) under `build/handoff` (GDS, netlists with and without supplies, LEF abstract, late and early Liberty at three corners, SPEF, SDC, virus activity, IR maps); `make handoff-check` reads each with its consuming tool and times every corner and mode against signoff's figures; release 1.1's views with `HANDOFF_VARIANT=base HANDOFF_SIGNOFF=build/signoff/baq_chip HANDOFF_TREE=. HANDOFF_TREE_TARGET=` |

## Documents

- `doc/baq_chip.rst`: the chip manual (clocks, resets, pipeline, memories, rates).
- `doc/interface.rst`: the specification at the pads and ring registers.
- `doc/integration.rst`: the integration notes: pinout, board timing, clocks, reset, test, power, the hand-off views and the open items.
- `doc/physical.rst`: floorplan, pad ring, power grid, static drop and hot spots, clock plan, ECO and fill.
- `doc/checks.rst`: the project's own checks and their last results.
- `doc/verification.rst`: the bench, its cases and runs.
- `doc/design_review.rst`: review findings and the tests that cover them.
- `runs/`: the run table and a record of each deciding run.
