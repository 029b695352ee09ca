r18 Clean closing run of commit 9c8cab8
=======================================

Build
-----

``make signoff`` from a clean checkout of commit 9c8cab8 with an empty
build folder, on 8 threads, started at 14:22. Beside it ran run r17 (until
14:09, before it), CI on a clean checkout of the same commit (14:31 to
14:42) and, once the full signoff run had written its parasitics and IR
solution, ``make handoff handoff-check handoff-check-bad`` in the same
checkout (16:17 to 16:26).

.. list-table:: Stages
   :header-rows: 1

   * - Stage
     - Done at
   * - synthesis (44 s)
     - 14:23
   * - floorplan, power grid
     - 14:24
   * - placement with scan
     - 14:28
   * - clock tree and both modes' repair
     - 14:34
   * - global route
     - 14:38
   * - detailed route (876 s), antenna repair, fill cells
     - 15:24
   * - ECO, three rounds
     - 15:55
   * - final report
     - 15:59
   * - GDS, seal ring, fill, routed picture
     - 16:06

The detailed route's log equals run r16's (and so r11's) line for line
but for the paths and times, and writes the same database hash
(``9d507ad33e1e164d9c0c``). Every ``ECO`` line of the three rounds equals
run r17's, which ran the same commit on r16's routed database.

Sign-off
--------

The full ``signoff run signoff/baq_chip.toml --record`` started at 16:06
and ended at 17:52 (DRC with the deck's main and extra rules, 6,348 s)::

   SIGNOFF OPEN baq_chip (not signed off): 27 passed; open: routing; not
   applicable: lock, frozen, rebuilt, levels, faults, record

   OPEN  routing  5 of 6 items passed
         fail top_layer: 62 nets above Metal5: clk_core on TopMetal2 at
         390.000 105.000 um, ... [open: tool: the item counts the chip's own
         ports, 62 pins on TopMetal2 at the bond pads, ...]
   PASS  slack  36 of 36; PASS clocks 13 of 13; PASS electrical 19 of 19
   PASS  drc  3 of 3 (1061 Pad.fR markers inside the kit's black boxes
         noted, not counted); PASS lvs 25 of 25; PASS rtl 7 of 7
   PASS  power 5 of 5; PASS ir 2 of 2; PASS goals 3 of 3
   figures: setup_slack_ns=0.36881 hold_slack_ns=0.07598 power_mw=132.62
            cell_area_um2=1.1217e+06 wire_length_um=2.6951e+06

The ``lock`` item reads N/A here, since the checkout is built without the
plan's folder beside it; ``signoff lock`` compares the limits where that
folder is. The routing item is the tool row of ``signoff/pending``, tried
again with signoff 1.6d: same result (the row's text was brought up to
r18 after the run). Other figures of its report: clock
skew 0.549 ns and latency 3.093 ns (signoff's own measure), port skew
0.350 ns, clock-pin slew at typical 143.409 ps, IR drop VDD 0.66892%
(8.03 mV) and VSS 0.62675% (7.52 mV), 0 router violations, 51,906 logic
cells, 7,738 registers. It wrote ``runs/signoff.csv``.

Project checks
--------------

``make -k check-floorplan scan-check scan-check-final checks
report-clocks path-compare``, from 17:52 to 18:12; ``make signoff`` ended
with exit 0::

   floorplan check: PASS (utilization 0.494 in the frozen outline; 136
                    nets cross a macro with a detour over 100 um)
   scan shift: PASS, 4 chains (1,935/1,935/1,934/1,934 flops), on the
               placed and on the final netlist
   PASS fourstate: 0 unknown samples of control outputs in 24000 strobes
   PASS clock-tree: insertion 3.117 ns, skew 0.552 ns, worst of func and shift
        (func: 3.100 ns, 0.535 ns; shift: 3.117 ns, 0.552 ns)
   PASS output-window: worst margins 1.011 ns (low) and 1.711 ns (high)
   PASS virus-power: virus 133.454 mW, workload 122.193 mW (ratio 1.092)
   PASS ir-margin: worst 0.836% at 1.25 times the virus power
   PASS signal-layers: 0 signal nets with wires above Metal5, 62 port pin
        shapes above Metal5, all at bond pads

.. list-table:: Before and after, by class of the closure issue
   :header-rows: 1

   * - Class
     - r06 (first full pass)
     - r11 (last clean run)
     - r16
     - r18
   * - setup, func, slow (signoff)
     - -1.865 ns, 110 endpoints
     - -0.206 ns, 2
     - +0.382 ns
     - +0.369 ns
   * - hold, worst (signoff)
     - (r06's record)
     - +0.028 ns
     - +0.019 ns
     - +0.076 ns
   * - slew and capacitance pins
     - 113 and 8
     - 1 and 5 (2 clock pins at typical)
     - pass
     - pass (clock-pin slew at typical 143.4 ps)
   * - rtl
     - fail (567 registers differ)
     - pass
     - pass
     - pass
   * - DRC with density
     - fail (Metal2 density)
     - pass (main and extra rules)
     - pass
     - pass (main and extra rules)
   * - clock insertion and skew (``make clock-tree``)
     - 3.228 ns, 0.561 ns
     - 0.746 ns (shift)
     - 3.212 ns, 0.643 ns
     - 3.117 ns, 0.552 ns
   * - signal layers
     - tool row
     - tool row
     - tool row
     - tool row (``make signal-layers`` PASS)
   * - verdict
     - SIGNOFF FAIL
     - SIGNOFF FAIL
     - SIGNOFF OPEN, clock-tree check failing
     - SIGNOFF OPEN, every project check passing

The verdict of the closure issue's closing run: SIGNOFF OPEN with only
``baq_chip:routing:top_layer`` pending, and every project check passing,
from a clean checkout of 9c8cab8 with an empty build folder.

Hand-off
--------

``make handoff`` wrote the views from r18's final database and signoff's
parasitics and IR solution; ``make handoff-check`` passed 7 of 7 (timing
with the three SPEFs, shift, Liberty at three corners, LEF 2,460 by
2,460 um with 66 pins, GDS, virus activity with 100% of pins annotated,
IR maps), and ``make handoff-check-bad`` failed on each of its 7 spoilt
views, as it must. The IR summary equals run r13's to 0.01 mV (VDD
8.03 mV, 0.669%; VSS 7.52 mV, 0.627%).
