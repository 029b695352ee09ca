r13 ECO that reads the extracted wires again after each repair
==============================================================

Commit 79986b4 changes the ECO stage only, against r12 (commit 7000dab):

- the RC corners scale the capacitance alone, by 1.12 and 0.88, as
  signoff's corners check notes for its maximum and minimum RC;
- after each setup repair of the first round the extracted parasitics are
  read again, and the repair goes on, up to four rounds, while setup
  misses half its 0.1 ns margin;
- the shift round takes a delay cell at a clock multiplexer's test input
  out again where it costs hold from the input ports (below 0.03 ns, or
  below the value before where that is less);
- the shift round mends scan data inputs with less than 0.13 ns of hold,
  since their delay cells' nets are not yet routed there.

Like r12, the run took r11's build up to the routed and filled database
into a checkout of the commit, with the stage settings' project path
rewritten and the stamps dated in order, so that ``make signoff`` redid
the ECO and everything after it and nothing before. The ECO took 20 min,
and the GDS was written 30 min after the start.

Three tries of the ECO failed before this one, each in the ECO stage, and
are not runs of their own. Commit 711b20b put the clock buffers into the
functional round; inserted after that round's global-route estimate, the
first stopped the session with a floating-point exception in the placer's
legality query (commit b622404 put each buffer at its nearest
standard-cell load); inserted before it, with the incremental route closed
and opened again, the repair then stopped with RSZ-0074 (no tree from the
global routes of an untouched net). Commit 1fa9d57 moved the buffers back
to the shift round and set 0.2 ns of hold margin at the scan inputs, which
took 4,522 delay cells; that try was stopped before it routed them.

ECO::

   ECO before   setup -0.448 hold 0.012 setup_violations 3 hold_violations 0
   ECO setup round 0: -0.006 ns on the extracted wires of the unchanged nets
   ECO setup round 1: 0.033 ns on the extracted wires of the unchanged nets
   ECO setup round 2: 0.162 ns on the extracted wires of the unchanged nets
   ECO repaired setup 0.162 hold 0.084 setup_violations 0 hold_violations 0
   ECO: 198 nets changed, 200 nets without wires
   ECO2 before  setup 1.861 hold -0.089 setup_violations 0 hold_violations 14
   ECO2 before  shift arrivals 2.559 to 3.295 ns, skew 0.736 ns
   ECO2: 2 clock nets get a buffer beside their loads
   ECO2 tap u_clk_sample_mux.u_cell: sg13g2_buf_1 taken out again, hold off
        the scan inputs 0.010 ns to -0.023 ns
   ECO2: 333 delay cells on scan data inputs, 943 nets changed, 1134 to route
   ECO2 after   setup 1.882 hold 0.020 setup_violations 0 hold_violations 0
   ECO2 after   shift arrivals 2.538 to 3.347 ns, skew 0.808 ns

Sign-off
--------

``signoff run signoff/baq_chip.toml --release`` ran on the final database
in its own folder (``--out build/signoff_release``), beside the full
``signoff run --record`` that ``make signoff`` started. A release of over
10,000 cells leaves the DRC deck's extra rules out; the main rules, the
density and every other check ran. It took 23 min. Its verdict::

   SIGNOFF FAIL baq_chip (not signed off): 26 passed; failed: routing, slack,
   record; not applicable: lock, frozen, rebuilt, levels, faults

and what failed::

   FAIL  slack    setup/func/slow_1p08V_125C: -0.12619 ns (at least 0),
                  u_lane_h.u_tcq_i.u_traceback.step_first to code_bits[3]; 2 of
                  15850 endpoints miss, by 0.1749 ns in all
   FAIL  routing  top_layer: 62 nets above Metal5 (the bond pad ports; a release
                  honours no pending row, so the tool row fails here)
   FAIL  record   cell_area_um2, excepted_endpoints, power_mw, setup_slack_ns and
                  wire_length_um against runs/signoff.csv of the checkout, which
                  still held run r06's figures (setup -1.865 ns)

Electrical (19 of 19), clocks (13 of 13), every hold item (worst +0.00929
ns), DRC with density (main rules; 1,061 Pad.fR markers inside the kit's
black boxes, noted and not counted), LVS (25 of 25), rtl, parasitics,
power (132.64 mW on ``test=virus``), IR (VDD 0.669%, 8.03 mV; VSS 0.627%,
7.52 mV) and antenna pass. The full ``--record`` run's DRC with the extra
rules was still running when this record was written.

The project's checks on the same database::

   PASS floorplan check: 136 crossing nets, utilization 49.4%
   PASS scan-check, scan-check-final: 4 chains of 1,935/1,935/1,934/1,934 flops
   PASS fourstate: 0 unknown samples in 24,000 strobes
   FAIL clock-tree: skew 0.763 ns in shift exceeds 0.6 ns; insertion 3.128 ns
   PASS output-window: margins 0.962 ns (low) and 1.711 ns (high)
   PASS virus-power: virus 133.476 mW, workload 122.213 mW (ratio 1.092)
   PASS ir-margin: worst 0.836% at 1.25 times the virus power (limit 2.0%), from
        the release run's report.json
   PASS signal-layers: no signal wire above Metal5, 62 port pin shapes at bond pads

What is left, and why
---------------------

- Setup misses by -0.126 ns at ``code_bits[3]`` and -0.049 ns at
  ``code_bits[5]`` of the H lane's I traceback, from ``step_first``. The
  first round's resizing took r11's worst path (through ``place14531``)
  out, and the worst path now runs on a neighbouring branch through three
  ``sg13g2_dlygate4sd3_1`` hold cells of the tree stage's repair
  (``hold18754``, ``hold18755``, ``hold18347``, 0.65 to 0.70 ns each at
  slow). ``code_bits[3]`` has 0.30 ns of hold slack at fast. The round read
  +0.162 ns on its parasitics and the routed chip reads -0.126 ns. The fix
  is a smaller delay cell on this branch, with its two nets routed again,
  which needs one more ECO round; three attempts (r11, r12, r13) took the
  endpoint from -0.206 to -0.126 ns.
- The project's shift skew is 0.763 ns against 0.6 ns. The registers
  behind the sample multiplexer arrive first in shift, and no tap delay can
  go in: the first ``sg13g2_buf_1`` already took the hold from the sample
  input ports to the capture registers from 0.010 to -0.023 ns, and those
  paths cannot be lengthened, since they carry the samples in functional
  mode with little setup to spare. Closing both needs the tree stage: the
  capture registers on a branch of their own behind the multiplexer, so
  that the rest of the sample tree can be delayed in shift.
- The 2 clock nets that the shift round buffered still read over 0.22 ns
  at slow or 0.135 ns at typical in its closing count, on its scaled
  capacitance; signoff's clocks check passes them (150 ps at typical).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Class
     - r11 (clean closing run)
     - r12
     - r13
   * - setup, func, slow
     - -0.206 ns, 2 endpoints
     - -0.233 ns, 2
     - -0.126 ns, 2
   * - hold, every mode and corner
     - pass (+0.028 ns)
     - -0.059 ns shift, -0.009 ns func
     - pass (+0.009 ns)
   * - slew and capacitance pins
     - 1 and 5 (and 2 at typical)
     - pass
     - pass
   * - clock-pin slew at typical
     - 192.69 ps at 2 pins
     - pass
     - pass
   * - DRC
     - pass (main and extra rules)
     - not finished
     - pass (main rules, release run)
   * - LVS, routing, rtl
     - pass; routing open on the tool row only
     - pass; the same
     - pass; routing open on the tool row only
   * - shift skew (project check)
     - 0.746 ns
     - not run
     - 0.763 ns

Hand-off
--------

``make handoff HANDOFF_SIGNOFF=build/signoff_release`` and ``make
handoff-check`` ran on this database and the release run's output (its
parasitics and IR solution)::

   virus-activity length: 358,887.9 ns, clk_core 43,083 cycles at 8.33 ns,
     clk_sample 35,888 cycles at 10 ns, clk_ring 8,972 cycles at 40 ns
   virus-activity annotation: 217,857 of 217,857 pins and ports (100.00%)
   PASS handoff-check timing: func.sdc, baq_chip.v and 3 SPEFs read
   PASS handoff-check shift: shift.sdc read at slow
   PASS handoff-check liberty: 3 models read, 71/71/71 pins
   PASS handoff-check lef: baq_chip 2460 x 2460 um, 66 pins
   PASS handoff-check gds: top cell baq_chip, 2460 x 2460 um, 582 cells, 58 layers
   PASS handoff-check activity: baq_chip_virus.saif read in OpenROAD, 100.00% annotated
   PASS handoff-check ir-maps: ir_VDD.png and ir_VSS.png decoded, summary with both rails
   handoff-check: 7 passed, 0 failed

The IR summary of ``make ir-maps``::

   region            rail    mV      %  mV x1.25      %  worst node
   die               VDD   8.03  0.669     10.03  0.836  (1633.4, 1383.5)
   die               VSS   7.52  0.627      9.40  0.783  (1641.1, 1341.9)
   V trellis band    VDD   8.03  0.669     10.03  0.836  (1633.4, 1383.5)
   V trellis band    VSS   6.96  0.580      8.70  0.725  (1636.3, 1387.3)
   H trellis region  VDD   7.54  0.629      9.43  0.786  (1276.6, 1074.0)
   H trellis region  VSS   6.48  0.540      8.10  0.675  (1370.8, 1107.3)
   clock cluster     VDD   7.45  0.621      9.31  0.776  (1300.0, 1156.8)
   clock cluster     VSS   6.40  0.534      8.00  0.667  (1298.3, 1152.6)

``doc/images/ir_VDD.png``, ``ir_VSS.png`` and ``baq_chip_routed.png`` are
this run's.
