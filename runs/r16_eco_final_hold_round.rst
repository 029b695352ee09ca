r16 Clean build with the three-round ECO
=======================================

Build
-----

Run r16 started at 06:22 from a clean checkout of commit 838b453 with an
empty build folder, as ``make signoff`` on 8 threads. Synthesis,
floorplan, placement, the tree stage, global and detailed route ran once,
from nothing; the detailed route's iteration lines equal those of run r11
line for line. The commits after 838b453 change the ECO stage's scripts
(``flow/eco*.tcl`` and the ECO part of ``flow/flow.mk``), the pending list
and the documents, and nothing that an earlier stage reads, so the flow's
content stamps kept every stage before the ECO each time the checkout was
moved on and ``make`` was started again. The ECO stage ran five times in
this build folder, each try stopped by hand once runs r14, r15 or the
try itself showed its fault:

.. list-table:: ECO tries in r16's build
   :header-rows: 1

   * - Commit
     - Stopped in
     - Why
   * - 5e59e4d
     - the shift round's route
     - identical to run r15 line for line, which then missed hold at 16
       scan inputs
   * - 07095bc
     - the shift round
     - run r15's diagnosis (the scan inputs behind the new clock buffer)
       called for a round on the routed wires
   * - efbce8d
     - the third round's route
     - the same round on run r15's database left 14 clock trunk nets
       partly unrouted; its shift round had read a skew of 0.713 ns once
       routed (3.446 ns latest), in its own view
   * - 34b3500
     - the third round
     - keeping the trunk's wires moved the tree in the shift round (2.156
       to 3.030 ns once routed, 0.874 ns in the round's own view; the
       extracted capacitance of ``clk_core_in`` fell from 80 to 40 fF)
   * - 8c140e5
     - (ran to the end)
     -

The last try ran ``make gds route-image`` from 09:50, then ``signoff run
signoff/baq_chip.toml --release`` (in ``build/signoff_release``) and the
project's checks, with the full ``signoff run --record`` beside them.

ECO of the last try (commit 8c140e5)::

   ECO before   setup -0.448 hold 0.012 setup_violations 3 hold_violations 0
   ECO: 4 delay cells made smaller on setup paths
   ECO repaired setup 0.162 hold 0.084 setup_violations 0 hold_violations 0
   ECO: functional setup of 4762 register data pins written for the shift round
   ECO2 tap u_clk_sample_mux.u_cell: 907 registers from 2.559-3.090 to
        2.757-3.288 ns with 1 delay cells (sg13g2_dlygate4sd1_1)
   ECO2 after the taps shift arrivals 2.709 to 3.295 ns, skew 0.586 ns
   ECO2: 1296 registers and SRAMs retimed, 34 port registers; 126 delay
        cells at 124 data pins, up to 0.867 ns of their functional setup
        spent; 0 short of setup, 2 without a figure
   ECO2: 306 delay cells on scan data inputs, 1080 nets changed, 1273 to route
   ECO2 after   setup 1.610 hold -0.019 setup_violations 0 hold_violations 17
   ECO2 after   shift arrivals 2.732 to 3.446 ns, skew 0.713 ns
   ECO3 before  setup 1.610 hold -0.019 setup_violations 0 hold_violations 17
   ECO3 round 0: 68 endpoints under 0.05 ns of hold, 34 delay cells
   ECO3 round 1: 8 endpoints under 0.05 ns of hold, 4 delay cells
   ECO3: 20 delay cells on scan data inputs, 18 on data pins; 0 short of
        setup, 0 without a figure
   ECO3: 344 nets changed, 344 to route
   ECO3 after   setup 1.612 hold 0.037 setup_violations 0 hold_violations 0

The stage took 45 min (09:50 to 10:35), and the GDS was written at 10:44.

Sign-off
--------

``signoff run signoff/baq_chip.toml --release`` on the final database
(``--out build/signoff_release``; a release over 10,000 cells leaves the
DRC deck's extra rules out) took 56 min beside the full run::

   SIGNOFF FAIL baq_chip (not signed off): 27 passed; failed: routing,
   record; not applicable: lock, frozen, rebuilt, levels, faults

   FAIL  routing  top_layer: 62 nets above Metal5 (the bond pad ports; the
                  tool row of signoff/pending, which a release does not take)
   FAIL  record   12 figures are not in runs/signoff.csv (--record writes them)

Slack (36 of 36: setup +0.38243 ns, hold +0.019435 ns), clocks (13 of 13,
clock-pin slew at typical 141.371 ps), electrical (19 of 19), parasitics,
antenna, DRC with density (main rules; 1,061 Pad.fR markers inside the
kit's black boxes noted, not counted), LVS (25 of 25), rtl, equiv, power
(132.68 mW on ``test=virus``) and IR (VDD 0.66925%, 8.03 mV; VSS 0.62708%,
7.52 mV) pass. The routing item, tried again with signoff 1.6d, gives the
same result as on r11 and r13.

The full ``signoff run signoff/baq_chip.toml --record``, started beside
it, ended at 12:29 with the DRC deck's main and extra rules (6,289 s)::

   SIGNOFF OPEN baq_chip (not signed off): 27 passed; open: routing; not
   applicable: lock, frozen, rebuilt, levels, faults, record

   OPEN  routing  5 of 6 items passed (top_layer, the tool row)

It wrote ``runs/signoff.csv``.

Project checks (``make -k check-floorplan scan-check scan-check-final
checks report-clocks path-compare``, with ``IR_REPORT`` set to the
release run's report): floorplan, scan shift on the placed and the final
netlist, fourstate, output-window (1.010 and 1.713 ns), virus-power
(133.511 against 122.248 mW), ir-margin (0.837%) and signal-layers pass;
clock-tree fails::

   FAIL clock-tree: skew 0.643 ns in func exceeds 0.6 ns; insertion 3.212 ns,
   skew 0.643 ns, worst of func and shift on 6_final.odb, slow corner

.. list-table:: Before and after
   :header-rows: 1

   * - Class
     - r13
     - r15
     - r16
   * - setup, func, slow (signoff)
     - -0.126 ns
     - +0.325 ns
     - +0.382 ns
   * - hold, worst (signoff)
     - +0.009 ns
     - -0.027 ns, 16 endpoints
     - +0.019 ns
   * - skew, both modes (``make clock-tree``)
     - 0.763 ns (shift)
     - 0.597 ns
     - **0.643 ns**
   * - insertion (``make clock-tree``)
     - 3.128 ns
     - 3.161 ns
     - 3.212 ns

Diagnosis
---------

Every signoff class but the tool row passes. The project's skew limit now
fails in the functional mode as well: the latest register,
``block_level16[23]`` behind the H lane's block clock gate, came 51 ps
later than in r15. That gate's clock pin is a load of the shift round's
clock buffer ``eco_clock_buffer19700``, which the round adds for the
survivor SRAM's clock pin (0.279 ns of slew at slow once routed), and the
second and third rounds route every trunk net again; both move the tree
after it was timed (the shift round's own view went from 0.586 ns before
routing to 0.713 ns after). Next steps: a clock buffer that drives the
slow SRAM clock pin alone, at that pin, so that the gates on the same net
keep their arrival, and a way to keep the trunk's wires through the ECO
without the partial routes that the try of 34b3500 left.
