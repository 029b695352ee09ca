r11 Closing run from a clean checkout, repeated
===============================================

``make signoff`` ran from a clean checkout of commit 16e0b25 with an empty
build folder, at 8 threads, with nothing pulled in while it ran. The
commit holds every fix of runs r09 and r10 (the incremental ECO route, the
ECO that routes the trunk nets whole, the project's metal fill), so this
run is the closing run that r09 and r10 made in two pieces. The flow took
1 h 24 min to the sealed and filled GDS, and the full
``signoff run --record`` and the project's checks followed.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Finished
     - Result
   * - synthesis, floorplan, placement
     - 6 min
     - 51,939 logic cells; utilization 49.4% in the frozen outline
   * - clock tree, shift and functional repair
     - 5 min
     - functional setup +0.077 ns, hold +0.101 ns; shift hold +0.073 ns
   * - global route with repair and antennas
     - 4 min
     - 0 overflow
   * - detailed route, antennas, fill cells
     - 48 min
     - 0 violations; six detailed-route passes, five of them for the one
       or two antenna violations that each repair left
   * - ECO, two rounds
     - 10 min
     - as r09 and r10, line for line (below)
   * - final report, GDS, seal ring, fill
     - 9 min
     - 1,061 Pad.fR markers where the kit's bond pads meet their I/O cells
       (not counted by signoff)

The ECO's log is that of r10 to the last digit, so the flow repeats
exactly at a fixed thread count::

   ECO before   setup -0.107 hold 0.024 setup_violations 2 hold_violations 0
   ECO repaired setup 0.314 hold 0.100 setup_violations 0 hold_violations 0
   ECO: 125 nets changed, 130 nets without wires
   ECO2 before  setup 1.949 hold -0.061 setup_violations 0 hold_violations 11
   ECO2: 73 delay cells on scan data inputs, 547 nets to route
   ECO2 after   setup 1.970 hold 0.037; 0 clock nets over 0.22 ns

Sign-off
--------

The full ``signoff run --record`` took 2 h 10 min, 1 h 53 min of it in
the DRC decks (the main and the extra rules). Its verdict line::

   SIGNOFF FAIL baq_chip (not signed off): 24 passed; failed: slack, clocks,
   electrical; open: routing

and the items that did not pass::

   FAIL  electrical  slew/func/slow: 1 pin, u_lane_h.u_input_buffer.u_macro/A_DIN[6]
                     0.6056 ns (at most 0.5952); capacitance/func/slow: 5 pins, worst
                     _103646_/Y 336 fF (at most 300); capacitance/func/typ: 2 pins,
                     worst 301.6 fF; the same in shift
   FAIL  slack       setup/func/slow_1p08V_125C: -0.20603 ns,
                     u_lane_h.u_tcq_i.u_traceback.step_first to code_bits[3]; 2 of 15850
                     endpoints miss, by 0.3352 ns in all
   FAIL  clocks      slew/func/typ_1p20V_25C and slew/shift/typ_1p20V_25C: 192.69 ps
                     (at most 150), u_lane_h.u_tcq_i.block_level16[46]/CLK; 2 of 7738 pins
   OPEN  routing     top_layer: 62 nets above Metal5, the bond pad ports on TopMetal2
                     (the tool row)
   PASS  drc         3 of 3 items; 1,061 Pad.fR markers inside the kit's black boxes,
                     where a bond pad meets its I/O cell, noted and not counted

DRC passes with the extra rules for the first time on the full chip: the
project's metal fill holds every density rule, and the ECO's clock nets,
routed whole since b1730e1, leave no minimum-area fault. LVS (25 of 25),
rtl, parasitics, power (132.56 mW on ``test=virus``), IR and antenna pass.
``runs/signoff.csv`` of this run is the committed one until a later run
replaces it.

The project's checks on the same database::

   PASS floorplan check: 136 crossing nets, utilization 49.4% (frozen outline)
   PASS scan-check, scan-check-final: 4 chains of 1,935/1,935/1,934/1,934 flops
   PASS fourstate: 0 unknown samples in 24,000 strobes
   FAIL clock-tree: skew 0.746 ns in shift exceeds 0.6 ns; insertion 3.107 ns
   PASS output-window: margins 1.011 ns (low) and 1.705 ns (high)
   PASS virus-power: virus 133.390 mW, workload 122.134 mW (ratio 1.092)
   PASS ir-margin: worst 0.836% at 1.25 times the virus power (limit 2.0%)
   PASS signal-layers: no signal wire above Metal5, 62 port pin shapes at bond pads

``make path-compare`` (the worst 20 setup endpoints at global route, then
the same endpoints on the routed chip, on the flow's nominal extraction)::

   u_lane_h.u_tcq_i.u_traceback.code_bits[3]/D   -0.425   +0.102
   u_lane_h.u_tcq_i.u_traceback.code_bits[5]/D   -0.313   +0.176
   u_lane_h.u_tcq_i.u_traceback.code_bits[7]/D   +0.006   +0.354
   u_lane_v.u_tcq_q.u_acs_array.survivor[10]/D   +0.340   +1.400

Global route now reads the routed chip pessimistically (by 0.3 to 1.1 ns)
where r06's had read it 2.1 ns optimistically; the routed figure on the
nominal extraction is 0.31 ns better than signoff's on its maximum RC.

Causes
------

The slack, electrical and clock items are those of r10, and their causes
are in its record: the ECO repaired on the nominal extraction, where
signoff times the slow corner with 1.12 times the capacitance; it repaired
slew and capacitance to the limits with no margin; and it mended clock
pins against 0.22 ns at the slow corner only. Runs r12 and r13 take these
on. The routing item is the tool row: it counts the chip's own 62 bond pad
ports on TopMetal2, and was tried again here with the same result.
