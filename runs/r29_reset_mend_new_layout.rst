r29 New layout of the RTL with clip bits and stream resets on their own clocks (release 2.0)
===========================================================================================

A new run of the whole flow from the RTL, which now holds the input
clipping status bits (until release 1.3 a patch applied by the first ECO)
and asserts the stream resets on each domain's own clock. Made by ``make
gds route-image`` in the development checkout with a new, empty build
folder under ``/var/cache`` on a new machine, 8 threads for the flow,
followed by the full ``signoff run signoff/baq_chip.toml --record`` and
the project's checks on the final database. The first pass ran at commit
f3e335e. Its final database missed shift hold by 0.008 ns, and the ECO
stage was run again at commit 3dca307 with the fix below. No other
input of the flow changed between the two passes, so the stages before
the ECO were not run again.

What changed, and why
---------------------

The soft reset bits fed the asynchronous inputs of the domain reset
synchronizers, and each domain's reset fed the other domain's stream
reset synchronizer as an asynchronous clear. Both stream resets then fell
at a ``clk_ring`` edge or at the other domain's clock edge, which moved
``out_valid`` and ``out_data`` between ``clk_sample`` edges, could clear
range gain's ``WRITE`` state inside the gain memory's setup window, and
lost the status of samples taken one or two cycles before the load
(design review, rows S1 to S3). Commit f3e335e takes the soft reset bits
and each domain's reset through two-flop data synchronizers into
``stream_reset`` flops on the domain's own clock, clears the output pins
on a ``clk_sample`` edge, and clears the status pulses with the chip reset
alone. Commit c10833d had merged the first ECO's clip patch into the RTL,
model, bench and cases. The bench gained the ``cut`` and ``clip_resets``
runs and a pad timing check, and ``tb/stream_reset_tb.sv`` checks the
stream resets' edges (verification manual).

Stages
------

.. list-table:: First pass (commit f3e335e; times from the stamps)
   :header-rows: 1

   * - Stage
     - Done at
   * - synthesis
     - 09:23
   * - floorplan, power grid
     - 09:24
   * - placement with scan
     - 09:32
   * - clock tree and both modes' repair
     - 09:40
   * - global route (no overflow on any layer)
     - 09:49
   * - detailed route, antenna repair, fill cells
     - 10:35
   * - ECO, three rounds
     - 11:35
   * - final report
     - 11:39

The machine is fast again: the detailed route took 46 minutes (run r26:
2 h 03 min, run r18: 46 min).

Placement and global route (first pass, kept in the second):

.. code-block:: text

   floorplan check: PASS (132 nets cross a macro with a detour over 100 um)
   Total          2454401        366254           14.92%             0 /  0 /  0
   global route report_wns: worst slack max 0.03

Shift hold at a synchronizer
----------------------------

The first pass's ECO rounds ended as follows:

.. code-block:: text

   ECO before setup -0.510 hold 0.026 setup_violations 14 hold_violations 0
   ECO repaired setup 0.661 hold 0.099 setup_violations 0 hold_violations 0
   ECO2 after shift arrivals 2.715 to 3.177 ns, skew 0.462 ns
   ECO3: u_config_ring.u_sample_request_sync.stage1$_DFF_PN0_/D: no functional setup figure from the first round, no delay cell
   ECO3 after setup 1.874 hold -0.003 setup_violations 0 hold_violations 1

signoff's timing on that database (``--only slack,clocks,electrical``):

.. code-block:: text

   fail hold/shift/fast_1p32V_m40C: -0.008434 ns (at least 0), u_config_ring.sample_request$_DFFE_PN0P_/Q to u_config_ring.u_sample_request_sync.stage1$_DFF_PN0_/D
   figures: period_ns=8.33 setup_slack_ns=0.46958 hold_slack_ns=-0.008434

The first round records the functional setup slack of the pins that the
later rounds may give delay cells for, and it took only pins with less
than 0.3 ns of functional hold. A synchronizer's first stage has no
functional hold check, since its paths are crossings, but in shift one
clock reaches both ends. Commit 3dca307 (``flow/eco.tcl``) records
the 35 first stages' setup slack as well (4,482 pins against 4,447), and
the ECO stage was run again from the routed database.

Second pass
-----------

``make gds route-image`` at commit 3dca307 redid the ECO stage from the
routed database (``5_2_route.odb`` SHA-1 ``e5df306b5dffa1f2b3e2``, the
first pass's), the final report and the GDS. The ECO stage ran from 11:47
to 12:52, the final report ended at 12:55 and the GDS at 13:03.

.. code-block:: text

   ECO: functional setup of 4482 register data pins written for the shift round
   ECO2: 321 registers and SRAMs retimed, 34 port registers; 28 delay cells at 24 data pins, up to 0.824 ns of their functional setup spent; 0 short of setup, 0 without a figure
   ECO2: 370 delay cells on scan data inputs
   ECO2 after setup 1.871 hold 0.024 setup_violations 0 hold_violations 0
   ECO2 after shift arrivals 2.714 to 3.177 ns, skew 0.463 ns
   ECO3 round 0: 4 endpoints under 0.05 ns of hold, 2 delay cells
   ECO3 after setup 1.870 hold 0.041 setup_violations 0 hold_violations 0

The shift round now had a figure for every pin that it judged (the first
pass: 25 delay cells at 22 data pins and 2 pins without a figure), and
the hold round put delay cells at 2 data pins (its log does not name
them) where the first pass had 3 pins without a figure.
signoff's timing on the new database (``--only slack,clocks,electrical``,
before the full run):

.. code-block:: text

   PASS  slack        36 of 36 items passed, 85 s
   PASS  electrical   19 of 19 items passed, 85 s
   PASS  clocks       13 of 13 items passed, 143 s
   figures: period_ns=8.33 setup_slack_ns=0.46958 hold_slack_ns=0.037951

.. list-table:: Databases (SHA-1, first 20 digits)
   :header-rows: 1

   * - File
     - SHA-1
   * - ``5_2_route.odb`` (both passes)
     - ``e5df306b5dffa1f2b3e2``
   * - ``6_final.odb``, first pass
     - ``676cc517f682d022b749``
   * - ``6_final.odb``, second pass (release 2.0)
     - ``10a58279170f26cf8ff5``
   * - ``6_final.gds``, second pass
     - ``a6f175d5e577d1835b7d``

Sign-off and checks
-------------------

``signoff run signoff/baq_chip.toml --record`` on the second pass's
database ran from 13:05 to 15:05 (its DRC 7,225 s, the partition
``extra0`` last):

.. code-block:: text

   PASS  crossings    8 of 8 items passed, 98 s
   PASS  slack        36 of 36 items passed, 142 s
   PASS  gatesim      24 of 24 items passed, 244 s
   PASS  ir           2 of 2 items passed, 706 s
   OPEN  routing      5 of 6 items passed, 744 s
   PASS  rtl          7 of 7 items passed, 1068 s
   PASS  lvs          25 of 25 items passed, 1428 s
   PASS  drc          3 of 3 items passed, 7225 s
   figures: bench_lane_msps=120.03 synth_cells=1.0596e+05 ... power_mw=133.01 period_ns=8.33 setup_slack_ns=0.46958 hold_slack_ns=0.037951
   SIGNOFF OPEN baq_chip (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record

The open item is ``routing:top_layer``, the tool row that counts the bond
pad ports. The project's checks on the same database:

.. code-block:: text

   scan shift: PASS, 4 chains, 3940 shift cycles at 40 ns, seed 1   (1938/1938/1937/1937 flops)
   PASS clock-tree: insertion 2.978 ns, skew 0.429 ns, worst of func and shift on 6_final.odb, slow corner, SPEF 6_final.spef
   PASS output-window: worst margins 0.921 ns (low) and 1.828 ns (high) to the window -0.5 to 4.0 ns over slow, typical and fast
   PASS virus-power: virus 133.865 mW, workload 122.548 mW (ratio 1.092) at typical over the whole runs on 6_final.odb, SPEF 6_final.spef
   PASS signal-layers: 0 signal nets with wires above Metal5, 62 port pin shapes above Metal5, all at bond pads unless listed
   PASS ir-margin: worst 0.852% at 1.25 times the virus power (limit 2.0%) from build/signoff/baq_chip/report.json on 6_final.odb

.. list-table:: Release 1.3 (run r28) and release 2.0
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 2.0
   * - setup, func, slow (signoff)
     - +0.367 ns
     - +0.470 ns
   * - hold, every mode and corner (signoff)
     - +0.075 ns
     - +0.038 ns (shift, fast)
   * - clock skew and latency (signoff)
     - 0.549 ns, 3.095 ns
     - 0.437 ns, 3.030 ns
   * - clock-pin slew at typical (limit 150 ps)
     - 143.4 ps
     - 115.8 ps
   * - port skew
     - 0.351 ns
     - 0.249 ns
   * - power on ``test=virus`` (typical)
     - 132.72 mW
     - 133.01 mW
   * - static IR drop, VDD / VSS
     - 0.670% / 0.627%
     - 0.682% / 0.603%
   * - logic cells (signoff's ``logic_cells``)
     - 51,933 (synthesis of the patched RTL)
     - 52,097

``make handoff`` then built the views from this database and sign-off,
``make handoff-check`` passed 9 of 9 (timing within 10 ps of signoff's
figures, worst setup +0.470 ns and hold +0.086 ns in ``func``, +1.870 ns
and +0.038 ns in shift) and ``make handoff-check-bad`` failed on each of
the nine spoilt views.

Not run: ``make signoff`` from a clean checkout (the stages ran in the
development checkout, and the ECO stage twice), and the first pass's GDS
was stopped during its fill once its timing had failed.
