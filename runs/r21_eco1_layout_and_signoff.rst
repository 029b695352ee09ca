r21 First ECO: layout, GDS and sign-off on release 1.1's database
================================================================

Run r21 completes the first ECO (clipping status bits, ``FLOW_VARIANT``
``eco1``) that run r20 began: the edit again from run r19's routed
database, the scan-hold round, the release's finish and GDS steps, the
signoff runs of ``signoff/baq_chip_eco1.toml`` and the project's checks on
the ECO's database. It ran from the working tree in ``/work/main`` at
commits da8504a (edit, scan hold, finish: ``make eco1-layout``) and 2bb2016
(``make eco1-gds``), on 8 threads, with ``build/flow`` linked to run r19's
flow folder, so its start is run r19's ``6_final.odb`` (route hash
``9d507ad33e1e164d9c0c``, release 1.1). It is not ``make signoff`` from a
clean checkout: see "Open" below.

Changes found on the way (each in the commit named)
---------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Found
     - Change
   * - ``scan_chains.py`` read the edit's traced chains as words, and the
       chains are written as Tcl lists with braced names (``chain 0
       matches 0 traced chains``)
     - Tcl words read with their braces (da8504a)
   * - the scan-hold round found 4 of its 12 stitched inputs, since the
       timer's names lose the database's escapes
     - names compared without backslashes (da8504a)
   * - r20's edit named the two ring bits' nets after their a21o cells
       (``eco1_ring_134_next``); the SPEF reader took the nets' nodes for
       the cells' pins (93 ``STA-1652``), and signoff's netlist read
       stopped (``Cannot add cell ... a signal with the same name``)
     - the nets end in ``_out``; a new net or cell that would share a name
       stops the edit, and the edit and the scan-hold round call the
       release's ``eco_check_net_names`` (da8504a)
   * - a trial scan-hold round on r20's database stopped on ``DRT-0206``
       (``pin not visited``) at clock-trunk nets to which the edit's
       antenna repair had given diodes, as the release's ECO rounds had
       met in runs r09 and r15
     - both rounds route every trunk net (non-default rule) again, as the
       release's rounds do (``eco_with_ndr_nets``; 274 trunk nets)
       (da8504a)
   * - signoff's ``frozen`` item compares netlists, which hold no fill
       cells: with the fill cells that gave way under ``frozen.except``
       it failed (``345 frozen.except names that match no change``), and
       without them placement reads 0 changes
     - no exception; ``eco/fill_given_way.txt`` lists the fill cells from
       the ECO's reports, and ``make eco1-fill-same`` fails when a run
       gives way to others or to a cell other than fill (2bb2016)
   * - the early signoff run below failed ``electrical``: the edit gave
       ``net16412`` (``place16413/X``, a sample bit's buffer) a ninth load
     - a new load on a net with 8 loads joins the nearest net of its
       buffer tree with room (c164ca5); run r22 below
   * - ``flow.mk``'s ``scan-check-final`` under the ECO's ``RESULTS_DIR``
       began to rebuild the release's tree (``clean_cts``, ``do-cts``,
       which stopped at once on the missing ECO ``3_place.odb``)
     - own ``eco1-scan-check-final``; no ECO target has a release stage or
       stamp as a prerequisite (c164ca5). See "Build folder" below.
   * - ``virus-power`` on the ECO's netlist ran the release's bench, which
       reads 0 in ring bits 135:134, and the workload case clips
       (``BENCH FAIL ring access 2``)
     - ``--tree`` takes the bench and cases from the patched tree
       (this record's commit)

Edit
----

The edit's own lines (``build/flow/logs/.../eco1/6_1_clip_status.out``):

.. code-block:: text

   ECO1: 56 cells added: sg13g2_xnor2_1 sg13g2_xnor2_1 sg13g2_xor2_1 sg13g2_nor2b_1 ...
   ECO1: 232855 fill cells taken out
   ECO1: 127 nets changed: _001256_ _001258_ clknet_leaf_38_ring_clock ...
   ECO1: 401 nets routed again with the trunk's 274
   ECO1: 69 cells added, 345 fill cells given way: FILLER_322_2336 FILLER_322_2334 ...
   ECO1_DONE

The leaves, the chains (1,936/1,936/1,937/1,937) and the cell sites are
those of run r20 (the same rule on the same database). Detailed route:
2,491 violations at the first pass, 0 after the seventh; antenna repair in
three rounds (8 nets, then 1, then 0), 13 diodes. The 69 cells are the 56
of the edit and 13 antenna diodes.

Scan-hold round (``6_2_scan_hold.out``):

.. code-block:: text

   ECO1 before setup 1.978 hold -0.055 setup_violations 0 hold_violations 1   (shift)
   ECO1: 3 delay cells at stitched scan inputs
   ECO1: 280 nets routed again with the trunk's
   ECO1: 3 cells added, 15 fill cells given way: FILLER_79_2524 ... ECO1_FILL_12 ...
   ECO1 after setup 1.619 hold 0.078 setup_violations 0 hold_violations 0
   ECO1 scan hold u_config_ring.sample_hold[19]$_DFFE_PN0P_/SCD: 0.147 ns
   (the other eleven stitched inputs: 0.172 to 0.399 ns)

The delay cells (``sg13g2_dlygate4sd3_1``) went to the scan inputs of
``u_lane_v.u_sample_capture.clip_pulse`` (0.068 ns before, 0.307 after),
``u_config_ring.sample_hold[18]`` (0.048, 0.287) and
``u_lane_h.u_sample_capture.clip_pulse`` (0.106, 0.343), each under the
round's margin of 0.13 ns. In all, 360 fill cells gave way
(``eco/fill_given_way.txt``, written by ``make eco1-fill-list``).

Sign-off, early run
-------------------

``signoff run signoff/baq_chip_eco1.toml --only logic,layout,timing,goals
--out build/signoff_eco1_early`` on the final database (09:32 to 10:20)
gave **SIGNOFF FAIL**: 19 passed; failed ``electrical`` and ``goals``;
open ``routing`` (the tool row ``baq_chip_eco1:routing:top_layer``).

.. code-block:: text

   FAIL  electrical   13 of 19 items passed
           fail fanout/func/slow_1p08V_125C: 1 pins over; worst place16413/X 9 (at most 8)
           (the same pin in both modes at all three corners)
   ERROR goals        8 of 9 items passed
           error bench_lane_msps: this run measured no figure bench_lane_msps
           (the bench was left out of this run; cells_added, cells_moved and cells_removed met)
   PASS  frozen       ports, pins, pin_order, outline, placement: 0 changes
           cells_added 59, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 252

Every other item of the three groups passed: equiv (7,746 of 7,746
registers proved against the patched RTL's synthesis), rtl, structure,
crossings, placement, macros, grid, antenna, power, ir, corners,
parasitics, slack (36 of 36), clocks, sdc, constrained, exceptions. The
59 added cells are the edit's 56 and the scan-hold round's 3; the frozen
item counts no fill cell and no antenna diode.

The full ``signoff run signoff/baq_chip_eco1.toml --record`` (``make
eco1-signoff``) started at 10:25 on this database; its verdict is given in
the README's status when it ended, and it cannot pass while the fanout
miss stands.

Project checks (``make eco1-checks``)
-------------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``eco1-fill-same``
     - pass: the run gave way to the listed fill cells
   * - ``eco1-floorplan``
     - **FAIL**: 141 nets cross a macro with a detour over 100 um, against
       the release's 140 on its final database. The new one is
       ``u_lane_h.u_sample_capture.sample_i[7]`` (4 pins, detour 1,216 um
       round the west pair): the H lane's full-scale detectors stand at
       about (440, 1,000) um, south of the survivor memories (y 1,055 to
       1,369 um), where the script put them at the centre of the sample
       registers, and bit 7's other loads lie north of them. Not mended in
       this run; the placement rule would have to weigh the bits' loads as
       well as their registers.
   * - ``eco1-floorplan-bad`` (the release's final against its placed
       database)
     - failed as expected (140 against 136)
   * - ``eco-gates`` (the patched bench's clip case on the ECO's
       ``6_final.v``)
     - pass; ``eco-gates-bad`` (the release's netlist) failed as expected
       at the ring read-back (``00000020...`` against ``000000e0...``)
   * - ``eco1-scan-check-final``
     - pass: 4 chains of 1,936/1,936/1,937/1,937 flops, 3,938 shift cycles
       at 40 ns, 0 mismatches
   * - ``fourstate`` (with the patch's RTL hunks)
     - pass: 0 unknown samples in 24,000 strobes
   * - ``clock-tree``
     - pass: insertion 3.118 ns, skew 0.582 ns (shift) and 0.550 ns (func),
       slow corner
   * - ``output-window``
     - pass: margins 1.011 and 1.711 ns (as in r18)
   * - ``virus-power``
     - first run could not run (the release's bench, see above); run again
       with the patched bench: see the README
   * - ``ir-margin``
     - waits for the full signoff run's report
   * - ``signal-layers``
     - pass: 0 signal nets above Metal5

Before and after
----------------

Release 1.1 from run r18 (signoff ``--record``); the ECO from this run's
early signoff run and project checks. DRC and LVS of the ECO come from the
full run, not yet ended when this table was written.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (r18)
     - First ECO (r21)
   * - logic cells (signoff ``logic_cells``)
     - 51,906
     - 51,933
   * - cells added, moved, removed (frozen item)
     - --
     - 59, 0, 0 (and 13 diodes, 360 fill cells given way)
   * - setup, worst (func, slow)
     - +0.369 ns
     - +0.367 ns
   * - setup, shift (slow)
     - --
     - +1.619 ns
   * - hold, worst of every mode and corner
     - +0.076 ns
     - +0.086 ns (func and shift, fast)
   * - clock skew (signoff), port skew
     - --, 0.350 ns
     - 0.581 ns, 0.351 ns
   * - skew and insertion (``make clock-tree``), func / shift
     - 0.535 / 0.552 ns, 3.117 ns
     - 0.550 / 0.582 ns, 3.118 ns
   * - clock-pin slew at typical (150 ps)
     - 143.4 ps
     - 143.4 ps (the same pin, ``u_lane_h.u_sample_capture.pad_i[2]``)
   * - power on ``test=virus`` (typical)
     - 132.62 mW
     - 132.71 mW
   * - IR drop, VDD / VSS
     - 0.669% / 0.627%
     - 0.670% / 0.627%
   * - fanout (Liberty's 8)
     - pass
     - **1 pin at 9** (``place16413/X``)
   * - macro crossings over 100 um, final database
     - 140
     - **141**

Build folder
------------

The settings files under ``build/flow/settings`` hold the checkout's
absolute paths. Run r19's flow folder was built from a clone at another
path, so make in ``/work/main`` takes its stages for stale: ``make
eco1-floorplan-bad`` (whose first version reached a release stage rule)
rebuilt synthesis, floorplan and placement of the release in place at
07:03 to 07:22, and the ECO checks' ``scan-check-final`` ran
``clean_cts``, which removed the release's ``4_*`` logs and reports. The
release's results from the tree onward (``4_1_cts.odb`` to
``6_final.gds``) kept run r19's dates and were not rewritten, and the
rebuilt ``3_place.odb`` has the same MD5 sum
(``5556860ad6e4214e900d2f8347be8ddb``) as that of a clean clone built the
same morning (below). The ECO's start is therefore still run r19's
database. The ECO targets no longer name a release stage or stamp.

A ``make route`` from a clean clone of 41a93ce into an empty build folder
started at 06:55 to begin a full ``make signoff``; it was stopped at 09:08
in the detailed route, since the whole target (about 6 h with the ECO)
could not end inside the session.

Open
----

- The fanout miss: run r22 (the same edit with c164ca5) is the fix.
- The crossing added by the H lane's detectors (floorplan check FAIL).
- ``make signoff`` from a clean checkout with both configurations has not
  run.
- From run r20: the leaf rule reads the typical slew at 10 ps resolution
  and does not predict the slew after the new load (signoff's clocks item
  read 143.4 ps at the release's worst pin, and no ECO sink is over), and
  there is no leaf-buffer fallback.

Results after this record was first written
-------------------------------------------

- The full ``signoff run signoff/baq_chip_eco1.toml --record`` on r21's
  database ended with **SIGNOFF FAIL**: 28 passed; failed only
  ``electrical`` (the fanout miss); open ``routing`` (the tool row). DRC
  passed (3 of 3 items, 13,751 s), LVS passed (25 of 25), the lock item
  passed, bench_lane_msps 120.03. Its figures are in ``runs/signoff.csv``
  under ``baq_chip_eco1``.
- ``scripts/check_ir_margin.py --report build/signoff/baq_chip_eco1/report.json``
  (the ``ir-margin`` check on r21's full run): PASS, worst 0.837% at 1.25
  times the virus power (limit 2.0%).
- ``make virus-power`` on r21 with the patched bench: PASS, virus 133.543
  mW against workload 122.274 mW (ratio 1.092).
- Run r22: the edit with commit c164ca5's fanout rule, in a separate build
  folder whose ``base`` results link to run r19's (``make eco1-layout
  eco1-gds WORK_HOME=...``; ``DIE_SIZE=2460`` given by hand, since that
  folder had no settings files). The rule moved one load (``net16412 has
  8 loads: the new load joins net16414``); cells, diodes, scan-hold cells
  and the 360 fill cells given way are those of r21. ``signoff run
  signoff/baq_chip_eco1.toml --only logic,layout,timing,goals -D
  flow=...`` on r22: every item passed (electrical 19 of 19, frozen 5 of
  5 with cells_added 59, moved 0, removed 0; setup +0.367 ns, hold +0.086
  ns), routing open on its tool row, goals short only of the bench figure
  that the partial run leaves out. The full run with DRC and LVS and the
  project checks on r22 were not run before the session ended.
