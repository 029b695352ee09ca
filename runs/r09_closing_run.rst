r09 Closing run from a clean checkout
=====================================

``make signoff`` ran from a clean checkout of commit 107cd02 with an empty
build folder, at 8 threads. It builds the route in one make and the ECO and
the GDS in a second, each reading the makefiles afresh, and while the first
ran, commits 15cebab (the incremental ECO route), 7be90dd (the project's
metal fill) and 360b832 (the front-end fill's exit code) were pulled into
the checkout, before the second make began. The earlier stages read no file
that those commits changed. The whole flow took 1 h 41 min, and the full
``signoff run --record`` followed.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis, floorplan, placement
     - 8 min
     - 51,939 logic cells; utilization 49.4% in the frozen outline; 136
       crossing nets
   * - clock tree, shift and functional repair
     - 6 min
     - ``clk_core`` window 3.147 to 3.497 ns (68 delay cells); functional
       setup +0.077 ns, hold +0.101 ns; shift hold +0.073 ns
   * - global route with repair and antennas
     - 5 min
     - 0 overflow (Metal2 36.4% of capacity); setup -0.29 ns, TNS -0.47 ns
       (estimate)
   * - detailed route, antennas, fill cells
     - 49 min
     - 0 violations; the router's antenna loop ran five times for one or
       two violations each
   * - ECO, two rounds
     - 23 min
     - see below
   * - final report, GDS, seal ring, fill
     - 10 min
     - final report: worst setup slack +0.10 ns

The ECO's first round read the routed chip at -0.107 ns (2 misses) on its
extracted parasitics, where r06 had read -2.259 ns (96 misses): closing
global route over the SRAMs and the back-to-back pairs took the detours
out. Its log::

   ECO: 0 nets renamed apart from instances
   ECO before   setup -0.107 hold 0.024 setup_violations 2 hold_violations 0
   ECO repaired setup 0.314 hold 0.100 setup_violations 0 hold_violations 0
   ECO: 125 nets changed, 130 nets without wires
   ECO2 before  setup 1.949 hold -0.061 (shift), 11 hold misses
   ECO2: 73 delay cells on scan data inputs, 274 nets to route
   ECO2 after   setup 2.233 hold 0.036; 0 clock nets over 0.22 ns

Sign-off
--------

The verdict and every item's figure are in ``runs/signoff.csv`` of this
run's checkout and in the README of the commit that recorded it. The
checks that failed::

   FAIL  parasitics   12 of 68406 loaded nets have no or partial parasitics
                      (clknet_1_1_1_clk_core_in_regs, clknet_0_clk_core_in_regs, ...)
   FAIL  routing      opens: 12 of 68712 signal nets open: net17851 (ANTENNA_84/A on
                      Metal1 at 1158.745 1237.965 um does not reach ANTENNA_85/A), ...
                      Min_Area: 7 on Metal2, 12 on Metal3, 5 on Metal4, on the same clock nets
   FAIL  lvs          12 opens: net17851 is in 4 pieces, ...
   FAIL  clocks       slew/func/typ: 192.65 ps (at most 150) at
                      u_lane_h.u_tcq_i.block_level16[46]/CLK, 2 of 7738 pins
   OPEN  slack        setup/func/slow: -0.213 ns, 2 of 15850 endpoints
                      (u_lane_h.u_tcq_i.u_traceback.step_first to code_bits[3])
   OPEN  electrical   slew: u_lane_h.u_input_buffer.u_macro/A_DIN[6] 0.6056 ns (at most 0.5952);
                      capacitance: 5 pins, worst _103646_/Y 335.6 fF (at most 300)
   FAIL  rtl          pending/registers: nothing fails under the pending row: remove the row

Every rtl register item passed (8,702 of 8,704 registers proved equal, two
on random cycles), so the row of r06 had to go. LVS, routing and parasitics
fail on the same 12 nets. Run again on this run's database before the ECO
(``-D stage=5_3_fillcell --only routing``), the routing check found no
open and no minimum-area fault: the ECO's detailed route broke them. All
12 carry the clock trunk's non-default rule, and most end at a diode that
the router's antenna loop had put on them. The router keeps the old wires
of nets that the ECO did not change, and it rewired parts of these nets
round the ECO's new cells without joining them up. The fix (commit
b1730e1) destroys the wires of every net with a non-default rule in the
second round, so that they are routed whole again; run r10 takes it.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Class
     - r06
     - r09
   * - setup, func, slow
     - -1.865 ns, 110 endpoints
     - -0.213 ns, 2 endpoints
   * - slew and capacitance
     - 113 slew, 8 capacitance pins
     - 1 slew, 5 capacitance pins
   * - ECO's routed chip against its repair
     - -1.17 ns after -0.09 ns
     - -0.213 ns after +0.314 ns (estimate)
   * - rtl registers
     - 567 differ
     - 8,702 of 8,704 proved, 2 on random cycles
   * - routing and LVS opens
     - none
     - 12 clock trunk nets (ECO)
   * - clock slew at registers, typical
     - pass
     - 192.65 ps at 2 pins against 150 ps
