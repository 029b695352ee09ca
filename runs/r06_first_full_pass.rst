r06 First full pass: tree in both modes, route, ECO, GDS and the full sign-off run
==================================================================================

The frozen RTL (be9a534, 4 trellis states) went from synthesis to a sealed
and filled GDS with the flow of commit e567839, and ``signoff run
signoff/baq_chip.toml --record`` judged it in full. All stages ran with
``NUM_CORES = 8``; detailed routing gave the same violation counts pass by
pass when repeated, so the run repeats at that count.

Stages and times
----------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis, floorplan, placement
     - 6.5 min
     - 52,250 logic cells; core 1,754.88 x 1,757.70 um, die 2,460 um
   * - clock tree, shift and functional repair
     - 13.5 min
     - see below
   * - global route with repair and antennas
     - 16 min
     - 0 overflow; 17.65% of capacity; setup -0.14 ns (estimate)
   * - detailed route, antennas, fill cells
     - 26.5 min
     - 0 violations, 0 antenna violations
   * - ECO, two rounds with a full re-route
     - 29.5 min
     - see below
   * - final report, GDS, seal ring, fill
     - 8.5 min
     - Activ 42.3%, GatPoly 19.8% after fill

Clock tree
----------

The tree step's hooks printed (arrivals here include the 5% late derate and
the board driver's delay, so they run above the check's figures)::

   clock trunk: 19 nets, 8767 um of half-perimeter, rule clock_trunk
   clock fanout: 24 buffers added
   mux tap u_clk_sample_mux.u_cell: ... clk_sample registers 2.239 ns after the input,
     test input from 1.898 to 1.080 ns (target 0.994) through clk_core_in and 0 delay cells
   mux tap u_clk_ring_mux.u_cell: ... test input from 2.109 to 1.892 ns (target 1.906)
     through clknet_2_1_0_clk_core_in and 2 delay cells
   clock balance clk_core: registers of other clocks in shift up to 3.770 ns
   clock balance clk_core: 56 delay cells, window 3.420 to 3.770 ns
   clock balance clk_sample: 7 delay cells, window 3.699 to 3.999 ns

Before the multiplexer taps and the later window end, the project's check
gave a shift-mode skew of 1.072 ns, then 0.724 ns (sample registers up to
0.25 ns after the latest core register), then 0.637 ns with the core window
moved; narrowing the sample window to 0.3 ns brought it to 0.511 ns. The
same tries showed two faults of the check itself, fixed in this run: it
estimated parasitics before propagating the clocks, so clock nets had none
(insertion read 2.388 ns where it was 3.362 ns), and it counted insertion
from the clock port instead of the pad (0.28 ns of board driver). It also
crashed OpenROAD on the routed database until a full timing update ran
ahead of the first arrival query.

Shift-mode repair after the tree (``flow/repair_mode.tcl``)::

   4_3 shift:  before setup 1.451 hold -2.746 (227 endpoints)
               315 delay cells at scan data inputs, then hold -1.321 (111)
               after  hold 0.069
   4_4 func:   setup 0.012 hold 0.099, nothing to repair
   4_5 shift:  hold 0.069, setup met (report only)

A first try let ``repair_timing -hold`` mend the scan-in paths: it put its
buffers on the pad net ahead of the functional branch, functional setup
then missed by 2.77 ns at four endpoints, and the functional repair took
the buffers out again (shift hold -1.81 ns). The delay cells now go on the
scan input's own branch, and ``func.sdc`` bounds the ``SCD`` paths by the
shift period (with ``scan_en`` at 0 the pin is never captured).

Route and ECO
-------------

Global route: 0 overflow, 61 slew, 8 fanout and 9 capacitance violations
repaired (71 buffers), 291 hold buffers, 134 antenna violations cleared by
70 jumpers and 124 diodes; 470 diodes had been put beside the SRAM pins
before it. Detailed routing ended with 0 violations.

The final report of the routed chip then showed setup at -2.26 ns with 96
misses, where global route had estimated -0.14 ns. The worst path runs
between cells on both sides of the packer buffer SRAM: its nets span 340 um
vertically across the macro and carry 0.27 pF for a single load, which is
a wire of well over a millimetre. The SRAMs block Metal1 to Metal4 and
Metal5 runs horizontally, so a vertical net cannot cross a macro and must
go round it. Clock leaves between the two west survivor SRAMs showed the
same: a leaf buffer legalised south of the lower macro drives registers
north of it (411 ps clock-pin slew at typical in signoff's check of the
routed database before the ECO). Why global route's estimate did not show
the detours was not examined in this run. The ECO stage (``flow/eco.tcl``, ``flow/eco_shift.tcl``)::

   ECO: 401 nets renamed apart from instances
   ECO before   setup -2.259 hold 0.005, 96 setup misses, 128 slew, 24 capacitance
   ECO repaired setup -0.093 hold 0.100, 3 setup misses, 74 slew, 24 capacitance
   ECO2 before  (shift) hold -0.099, 3 misses
   ECO2: 8 clock nets get a buffer beside their registers
   ECO2: 62 delay cells on scan data inputs
   ECO2 after   (shift) setup 1.776 hold 0.002; no clock pin over 0.22 ns at slow

Routing only the touched nets failed twice: the router refused its own
jogs at the off-grid pad and SRAM pins as input (DRT-1010, a non-orthogonal
wire), and with guides for every net it routed all nets over the old wires
(371,318 violations after three passes, stopped). The second round
therefore routes the whole chip again. The new routes take other nets round
the SRAMs, so the functional repair of the first round no longer matches
them: the final report read -1.17 ns with 75 misses.

The renamed nets: the tree and scan hooks name an inserted buffer's net
after the buffer, and ``insert_buffer`` numbers both from one counter, so
401 nets carried an instance's name and a SPEF of the chip did not read
back (``STA-1652 pin clock_split18117:81 not found``).

Sign-off
--------

``signoff run signoff/baq_chip.toml --record`` on this GDS and database.
The verdict, the failing items and their figures are in the README's
targets table and in ``signoff/pending``. The routing check's 8,400 Metal2,
925 Metal3 and 242 Metal4 minimum-area faults come from the ECO's second
round, which wrote its database after ``extract_parasitics``; that drops
the router's patches. The fix (write first, then extract) is in the next
commit and run r07.

The project's checks on the same database, with its SPEF:

.. code-block:: text

   PASS clock-tree: insertion 3.228 ns, skew 0.561 ns, worst of func and shift
     (func: skew 0.491 ns; shift: skew 0.561 ns)
   PASS output-window: worst margins 1.014 ns (low) and 1.771 ns (high) to the
     window -0.5 to 4.0 ns over slow, typical and fast

Next
----

The detours are the main fault. To be examined first: whether global
route takes these nets over the macros (if so, routing blockages over each
SRAM on Metal2 to Metal4 would make placement, the repair at global route
and the estimates take the way round), and keeping logic that feeds across
a macro on one side of it (placement blockages in the channel between the
west survivor SRAMs). An ECO that routes only the touched nets would keep
the first round's repair valid.
