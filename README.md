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

The picture shows the routed chip of run r06 on Metal4 and Metal5 (cells
in grey): survivor memories on the north and west edges, input buffers and
gain memories on the east and south, the packer buffer in the southeast,
and the pad ring. It is drawn by `make route-image`.

**Status: not signed off.** The RTL is frozen at commit be9a534 (4 trellis
states); no run since has called for an RTL change. The full chip has been
taken to a sealed and filled GDS and judged by a full `signoff run`
(run r06, flow of commit e567839): SIGNOFF FAIL, 24 checks pass, and rtl,
routing, drc, slack and electrical fail. `signoff/pending` lists every
failing item with its figure. The main misses: functional setup at
-1.865 ns on 110 endpoints, where nets between cells on both sides of an
SRAM are routed round the macro; Metal2 to Metal5 fill density in the core;
567 registers that the RTL comparison finds different (not yet examined).
The minimum-area faults of r06 came from the ECO script and are fixed
since (run r07: every routing rule passes; the DRC deck was not run again).
One pending row starts with 'tool:': signoff's `routing:top_layer`
counts the chip's 62 bond pad pins on TopMetal2 as signal shapes, and the
project's `make signal-layers` stands in (no signal wire above Metal5).
CI (`.ci/run`, which calls `make ci`) passed 11 of 11 steps on a clean
checkout of commit f913414 in 644 s.

## Targets

Figures come from run r06 (full `signoff run --record`, commit e567839 for
the flow; `runs/signoff.csv`) and the project's checks on the same
database, unless the row names another run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| throughput per lane | 120 MS/s | 120.03 MS/s (`bench_lane_msps`) | r06 |
| bench, coverage, mutants, gatesim | pass | pass (signoff function checks) | r06 |
| cells | nearest 33,000 with 4 to 8 states | 52,250 logic cells, 4 states | r03 |
| core utilization at the floorplan | 53% | 52.6% | r06 (`make check-floorplan`) |
| core clock setup, slow corner | met at 8.33 ns | -1.865 ns, 110 endpoints: **missed** | r06 |
| hold, every mode and corner | met | +0.007 ns | r06 |
| slew and capacitance | Liberty limits | 113 slew and 8 capacitance pins over: **missed** | r06 |
| clock insertion, skew (both modes) | 3.5 ns, 0.6 ns | 3.228 ns; 0.491 ns func, 0.561 ns shift | r06 (`make clock-tree`) |
| port register skew | 0.5 ns (signoff) | 0.182 ns `clk_sample`, slow | r06 |
| route overflow | 0 | 0 | r06 |
| routing rules | none | r06: 9,573 faults (ECO script); r07: none | r06, r07 |
| signal layers | Metal1 to Metal5 | no signal wire above Metal5; signoff counts the 62 bond pad pins (tool row) | r07 (`make signal-layers`) |
| antenna | none | none | r06 |
| DRC with density | clean | 59,109 markers (minimum area from the ECO script; Metal2 density 34.3% against 35%; 800 um window coverage): **missed** | r06 |
| LVS | clean | clean (25 of 25) | r06 |
| power on `test=virus` | reported | 137 mW (typical) | r06 |
| virus power above workload | virus > workload | 137.9 mW against 126.4 mW | r06 (`make virus-power`) |
| static IR drop at the virus power | 1.6% | 0.75% VDD (8.95 mV), 0.59% VSS | r06 |
| static IR drop at 1.25 x virus power | 2% (24 mV) | 0.93% | r06 (`make ir-margin`) |
| output window c - d, every corner | -0.5 to 4.0 ns | 0.514 to 2.229 ns, margins 1.014 and 1.771 ns | r06 (`make output-window`) |
| scan shift, four chains | pass | 1,935/1,935/1,934/1,934 flops, pass on the placed and the final netlist | r06 |
| four-state outputs after reset | no X | pass | r06 (`make fourstate`) |
| RTL against the final netlist | equal | 567 of 7,656 registers differ: **missed**, not yet examined | r06 |

## Use

The project needs the installed sign-off command `signoff`, OpenROAD-flow-scripts
in `$FLOW_HOME`, OpenROAD, Yosys (with `read_slang`), Verilator, Icarus,
KLayout and the IHP SG13G2 kit in `$PDK_ROOT`.

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-checks, case files, `signoff run --only lock,design,bench,coverage,mutants` (coverage at 90% of lines and branches), the flow through placement, `signoff run --early` on the placed database, the floorplan check, the scan shift and four-state checks, each check with its bad input |
| `make function` | lock, design, bench, coverage and mutants |
| `make place` | synthesis, floorplan, power grid and placement under `build/flow` |
| `make cases` | regenerates `tests/cases` from the model |
| `make gds` | the flow to the sealed and filled GDS: clock tree with both modes' repair, global and detailed route, the ECO stage, final report, seal ring and fill |
| `make checks` | the project's own checks on the latest database (`doc/checks.rst`); `make checks-bad` feeds each a bad input |
| `make signoff` | outside CI: rebuilds from a clean checkout to the GDS, runs `signoff run signoff/baq_chip.toml` in full and the project's checks; about 3 hours on 8 threads, most of it in the DRC deck |

`build/` holds every generated file and is not committed.

## Documents

- `doc/baq_chip.rst`: the chip manual (clocks, resets, pipeline, memories, rates).
- `doc/interface.rst`: the specification at the pads and ring registers.
- `doc/physical.rst`: floorplan, pad ring, power grid and clock plan.
- `doc/verification.rst`: the bench, its cases and runs.
- `doc/design_review.rst`: review findings and the tests that cover them.
- `runs/`: the run table and a record of each deciding run.
