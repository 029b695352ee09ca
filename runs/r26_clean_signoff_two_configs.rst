r26 Clean make signoff of commit 287f158 with both configurations
=================================================================

``make signoff`` from a clean checkout of commit 287f158 with an empty
build folder (a link to a new folder under ``/var/cache``) and the lock
beside it, on 8 threads (the flow's ``NUM_CORES``), started at 23:04 with
nothing else running on the machine. It builds release 1.1's database by
the frozen flow, runs its full sign-off and checks, and beside them the
first ECO (release 1.2) on that database, its full sign-off and checks.

The target was stopped by the session's end at about 07:00, with both
sign-offs waiting on their DRC, and run again at 07:19 the next day in the
same checkout and build folder, where both sign-offs ended SIGNOFF OPEN
with only their tool rows open and every project check passed; make
exited 0 at 12:58 (section "Second invocation"). Sections up to "ECO
sign-off" describe the first invocation.

Release 1.1 rebuilt
-------------------

.. list-table:: Stages (release, ``FLOW_VARIANT`` base; times from the
   flow's logs)
   :header-rows: 1

   * - Stage
     - Done at
   * - synthesis; the patched RTL's synthesis beside it (exit 0, 23:06)
     - 23:06
   * - floorplan, power grid
     - 23:08
   * - placement with scan
     - 23:19
   * - clock tree and both modes' repair
     - 23:35
   * - global route
     - 23:47
   * - detailed route, antenna repair, fill cells
     - 01:50
   * - ECO, functional round
     - 01:58
   * - ECO, shift round
     - 02:39
   * - ECO, final hold round
     - 03:00
   * - final report
     - 03:09
   * - GDS: merge, seal ring, fill (metal fill 14 minutes)
     - 03:28

The flow took 4 h 24 min to the GDS, against 1 h 44 min in run r18 on the
same 8 threads with nothing beside it: the detailed route with its antenna
rounds took 2 h 03 min here (r18: 46 min) for the same work, since it
wrote the same database. The machine is about 2.5 times slower than it was
for run r18.

The release's databases equal run r19's byte for byte (SHA-1, first 20
digits):

.. list-table::
   :header-rows: 1

   * - File
     - SHA-1 (run r19's the same)
   * - ``5_2_route.odb`` (the route hash)
     - ``9d507ad33e1e164d9c0c``
   * - ``5_4_eco.odb``
     - ``8042c6e0e84ce41e73b2``
   * - ``5_5_eco_shift.odb``
     - ``bf750385a1924b8ccddd``
   * - ``5_6_eco_hold.odb`` and ``6_final.odb``
     - ``760a0ede46dc5cbb9fd1``

The GDS differs from run r19's in 3,498 bytes; ``scripts/gds_same.py``
(new in this record's commit) reads both as GDS records and finds them
equal record for record once the dates of the 583 BGNLIB and BGNSTR
records are left out (14,987,927 records each, SHA-1 without dates
``edc9acac714dec166b756908437fbeb5ce796e87``). The script was seen to fail
on the run's own GDS before its front-end fill (``6_4_metal_fill.gds``:
the streams differ), on a copy of the final GDS with one coordinate bit
flipped (the streams differ), and on a copy cut short at 1 MB (error, exit
2). Release 1.1's database and GDS therefore come out of commit 287f158
unchanged.

Release sign-off
----------------

``signoff run signoff/baq_chip.toml --record`` started at 03:28 on the
final database. Items that had ended at this record's commit (from the
run's log):

.. code-block:: text

   PASS  lock 2 of 2; design 14 of 14; bench 14 of 14; coverage 3 of 3
   PASS  size 2 of 2; structure 6 of 6; placement 3 of 3; antenna 1 of 1
   PASS  crossings 7 of 7; grid 11 of 11; parasitics 3 of 3
   PASS  electrical 19 of 19; slack 36 of 36; corners 12 of 12
   PASS  equiv 6 of 6; macros 19 of 19; mutants 2 of 2
   PASS  exceptions 3 of 3; constrained 19 of 19; clocks 13 of 13
   PASS  sdc 22 of 22; gatesim 18 of 18; power 5 of 5; ir 2 of 2
   PASS  rtl 7 of 7; lvs 25 of 25
   OPEN  routing 5 of 6 items passed
         fail top_layer: 62 nets above Metal5: clk_core on TopMetal2 at
         390.000 105.000 um, ... [open: tool: the item counts the chip's
         own ports, ...]

The routing item is the tool row of ``signoff/pending``, tried again with
signoff 1.6d: same result. The DRC (main rules, density and the extra-rule
partitions) was still running at 06:26: every partition had written its
report but ``extra0``, which had run on one core since 03:54 (``extra4``,
the other long one, ended at 05:53).

ECO (release 1.2)
-----------------

The ECO's stages began at 03:29, once the release's GDS existed:

.. list-table:: Stages (ECO, ``FLOW_VARIANT`` eco1)
   :header-rows: 1

   * - Stage
     - Done at
   * - parasitic extraction of the release's database
     - 03:29
   * - clock leaves of both modes (E2)
     - 03:32, 03:34
   * - edit and incremental route (``eco/clip_status.tcl``)
     - 04:13
   * - scan hold round (``eco/clip_scan_hold.tcl``), final database
     - 04:32
   * - final report
     - 04:42
   * - GDS: merge, seal ring, fill
     - (metal fill ended 04:56; front-end fill running)

Every ``ECO1`` line of the edit and of the scan hold round equals run
r25's, and the ECO's final database has run r25's SHA-1
(``6_final.odb`` ``ed033af2e44b967525ec``): the same 56 cells and 12
antenna diodes (68 added), 342 fill cells given way in the edit and 15 in
the scan hold round, 127 nets changed and 401 routed again with the trunk's
274, chains 1,936/1,936/1,937/1,937, 3 delay cells at stitched scan inputs,
and the clock leaves of run r25's record. The tool's own lines:

.. code-block:: text

   ECO1: scan: 4 chains of 1935 1935 1934 1934 flops
   ECO1: net16412 has 8 loads: the new load joins net16414
   ECO1: site 439.9 1007.3 um: u_lane_h.u_sample_capture.sample_i\[7\] would cross
         u_lane_h.u_tcq_i.u_survivor_ram.u_macro; moved to x 1085.2 um
   ECO1: clock leaf clknet_leaf_6_sample_clock_regs for a sink at 439.9 1007.3 um,
         17.0 um away: func clk_sample 3 0 2.5012 2.5013 0.0200, shift clk_core 3 0 2.944...
   ECO1: scan: chains of 1936 1936 1937 1937 flops
   ECO1: 127 nets changed: ...
   ECO1: 401 nets routed again with the trunk's 274
   ECO1: 68 cells added, 342 fill cells given way: ...
   ECO1: 3 delay cells at stitched scan inputs
   ECO1: 3 cells added, 15 fill cells given way: ...
   ECO1 scan hold u_config_ring.sample_hold[19]$_DFFE_PN0P_/SCD: 0.151 ns
   ECO1_SCAN_HOLD_DONE

ECO sign-off
------------

``signoff run signoff/baq_chip_eco1.toml --record`` started at about 04:59,
once the ECO's GDS existed. Items that had ended at 06:26 (from the run's
log):

.. code-block:: text

   PASS  lock 2 of 2; design 14 of 14; bench 15 of 15; coverage 3 of 3
   PASS  size 2 of 2; structure 6 of 6; placement 3 of 3; antenna 1 of 1
   PASS  grid 11 of 11; parasitics 3 of 3; electrical 19 of 19
   PASS  crossings 7 of 7; slack 36 of 36; corners 12 of 12; clocks 13 of 13
   PASS  constrained 19 of 19; exceptions 3 of 3; sdc 22 of 22
   PASS  equiv 6 of 6; mutants 2 of 2; macros 19 of 19; gatesim 20 of 20
   PASS  frozen 5 of 5 (ports, pins, pin order, outline, placement, with
         the goals on cells_added, cells_moved and cells_removed)
   PASS  power 5 of 5; ir 2 of 2; rtl 7 of 7; lvs 25 of 25
   OPEN  routing 5 of 6 items passed (the tool row)

Its DRC (partitions ``extra0`` and ``extra4`` on one core each since about
05:24) had not ended. The frozen item's figures are written to its
report only at the run's end, so they are not copied here.


Second invocation
-----------------

Before the first invocation was stopped, every flow stage of both
configurations had ended and been stamped (the stamps hold each stage's
inputs by content). ``make signoff`` was run again at 07:19 in the same
checkout of 287f158 and build folder, on the same 8 threads, with nothing
else from the flow on the machine. What it redid, from its log:

- ``make route``, ``make gds``, ``make eco1-layout`` and ``make
  eco1-gds``: nothing to be done (every stage of both configurations
  skipped).
- ``make eco-tree``, which always writes the patched tree afresh, and so
  the patched RTL's synthesis (5 s); its netlist equals the first
  invocation's and run r25's but for the source-path attributes (read with
  every ``src`` line left out: no difference against run r25's).
- Both full sign-offs, each of which empties its folder first:
  ``signoff run signoff/baq_chip.toml --record`` from 07:19 and
  ``signoff run signoff/baq_chip_eco1.toml --record`` from 07:21, side by
  side.
- The project's checks on both databases, after both sign-offs.

The databases that both sign-offs judged are therefore those of the first
invocation: release 1.1's equal to run r19's, the ECO's equal to run
r25's (SHA-1 above).

Verdicts
~~~~~~~~

.. code-block:: text

   SIGNOFF OPEN baq_chip (not signed off): 28 passed; open: routing;
     not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN baq_chip_eco1 (not signed off): 29 passed; open: routing;
     not applicable: rebuilt, levels, faults, record

In both, ``routing`` is open on ``top_layer`` alone (``62 nets above
Metal5: clk_core on TopMetal2 at 390.000 105.000 um, ...``), the tool row
of ``signoff/pending`` under each name; its other five items pass (0 opens
of 69,042 signal nets on the ECO, 0 rule violations, 0 shorts). Every
other item passed. The release's sign-off ended at 11:48 (DRC 16,137 s),
the ECO's at 11:47 (DRC 15,971 s); in each the DRC ran the deck's main and
extra rules with density (863 rules, 0 violations; 1,061 Pad.fR markers
where the kit's bond pads meet their I/O cells, inside black boxes, not
counted), and its single-core partition ``extra0`` alone took about four
hours.

The ECO's frozen item (``build/signoff/baq_chip_eco1/report.json``):

.. code-block:: text

   pass ports : 0 changes
   pass pins : 0 changes
   pass pin_order : 0 changes
   pass outline : 0 changes
   pass placement : 0 changes
   figures: cells_added 59, cells_removed 0, cells_resized 0,
            cells_moved 0, nets_rerouted 252
   goals: cells_added 59 (at least 56, at most 68)
          cells_moved 0 (at most 0); cells_removed 0 (at most 0)

signoff counts 59 added cells: the edit's 56 and the scan hold round's 3
delay cells. It does not count the 12 antenna diodes or fill, which its
frozen item compares without; the database holds 69,920 placed cells
against the release's 69,849 (71 more: 56 + 12 + 3).

ECO clock arrivals against the release
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO's skew (0.582 ns in shift against the release's 0.552 ns) was
traced on this run's two final databases with ``make eco1-clock-arrivals``
(``scripts/clock_arrival_diff.py``, new; the clock-tree check's measure:
slow corner, each database's SPEF, derates 1.0, from the clock's pad), run
from commit 7bb6543 during the second invocation's sign-offs. Its output,
shortened:

.. code-block:: text

   func before: 6531 registers, earliest 2.565 ns at u_lane_h.u_tcq_i.u_acs_array.path_metric[54]$_SDFF_PP0_/CLK,
     latest 3.100 ns at u_lane_h.u_tcq_i.u_traceback.fetch_first$_DFF_PN0_/CLK, skew 0.535 ns
   func after: 6531 registers, earliest 2.536 ns at (the same), latest 3.087 ns at (the same), skew 0.551 ns
   func: common registers moved -49.4 to -6.7 ps (median -20.2 ps)
   func: clock path of ...path_metric[54]$_SDFF_PP0_/CLK: 2.703 ns before, 2.676 ns after
   func:   stage clkbuf_0_clk_core_in/X: 0.308 -> 0.291 ns (-17.7 ps)
   func:   stage clkbuf_leaf_2_clk_core_in/X: 0.206 -> 0.195 ns (-11.2 ps)
   shift before: 7738 registers, earliest 2.565 ns at ...path_metric[54]..., latest 3.117 ns at
     u_lane_h.u_sample_capture.allocate_line[4]$_DFFE_PN0P_/CLK, skew 0.552 ns
   shift after: 7746 registers, earliest 2.536 ns, latest 3.118 ns (the same registers), skew 0.582 ns
   shift: 8 registers only after, arrivals 2.907 to 3.076 ns
   shift: common registers moved -49.4 to +17.1 ps (median -20.2 ps)
   shift:   leaf clknet_leaf_89_sample_clock_regs: 4 registers moved +16.1 ps

The eight new flops lie inside the release's spread. The earliest register
came 29 ps earlier because the ECO routes all 274 trunk nets again (as the
release's own ECO rounds do) and two trunk stages on its path became
faster; lane H's gated trellis clocks moved most (-49 ps). The leaf that
took three new loads moved 16 ps later. The trunk's second route is thus
not held to the release's arrivals; this stands as a weakness in the design
review (row E2).

CI
~~

``.ci/run`` on a clean clone of commit 7bb6543 with an empty HOME, started
at 09:05 beside this run's DRC partitions: 17 passed, 0 failed, 1784 s
(placement 1,099 s of it).

Project checks
~~~~~~~~~~~~~~

Run by ``make signoff`` after both sign-offs, from its log. On release
1.1's database:

.. code-block:: text

   floorplan check: PASS (utilization 0.494 at the floorplan; 136 nets cross a macro with a detour over 100 um)
   scan shift: PASS, 4 chains, 3934 shift cycles at 40 ns (placed netlist; 0 mismatches)
   scan shift: PASS, 4 chains, 3934 shift cycles at 40 ns (final netlist; 0 mismatches)
   PASS fourstate: 0 unknown samples of control outputs in 24000 strobes from 200 to 12200 ns
   PASS clock-tree: insertion 3.117 ns, skew 0.552 ns, worst of func and shift on 6_final.odb
   PASS output-window: worst margins 1.011 ns (low) and 1.711 ns (high) to the window -0.5 to 4.0 ns
   PASS virus-power: virus 133.454 mW, workload 122.193 mW (ratio 1.092) at typical
   PASS ir-margin: worst 0.836% at 1.25 times the virus power (limit 2.0%)
   PASS signal-layers: 0 signal nets with wires above Metal5, 62 port pin shapes above Metal5

On the ECO's database (``make eco1-checks``):

.. code-block:: text

   eco1-fill-same: the run gave way to the listed fill cells (357 fill cells, 71 cells added)
   floorplan check: PASS (140 nets cross a macro with a detour over 100 um; the start layout,
     release 1.1's final database, has 140 such nets)
   eco1-floorplan-bad: failed as expected (against the placed layout's 136)
   gate bench: clip PASS (the patched bench's clip case on the ECO's final netlist)
   eco-gates-bad: failed as expected (the clip case on release 1.1's netlist: ring read-back)
   scan shift: PASS, 4 chains of 1936/1936/1937/1937 flops, 3938 shift cycles (final netlist)
   PASS fourstate: 0 unknown samples of control outputs in 24000 strobes
   PASS clock-tree: insertion 3.118 ns, skew 0.582 ns (func: 3.087 ns, 0.551 ns)
   PASS output-window: worst margins 1.011 ns (low) and 1.710 ns (high)
   PASS virus-power: virus 133.556 mW, workload 122.287 mW (ratio 1.092) at typical
   PASS ir-margin: worst 0.837% at 1.25 times the virus power (limit 2.0%)
   PASS signal-layers: 0 signal nets with wires above Metal5, 62 port pin shapes above Metal5

The release's ``report-clocks`` and ``path-compare`` wrote their reports
(reports, not judged). The log's one ``FAIL`` line is
``eco1-floorplan-bad``'s expected failure. ``make signoff`` exited 0 at
12:58:37, 5 h 39 min after the second invocation began.

Hand-off
~~~~~~~~

In the same checkout after the ECO's sign-off (11:55 to 12:22, beside the
project's checks): ``make handoff HANDOFF_TREE_TARGET=`` (the patched tree
as ``make signoff`` had written it), then ``make handoff-check`` and ``make
handoff-check-bad``, all three exit 0:

.. code-block:: text

   PASS handoff-check timing: func.sdc at 3 corners, one session each, within 10 ps of signoff
        (worst setup +0.368 ns, hold +0.085 ns)
   PASS handoff-check shift: shift.sdc at 3 corners, one session each, within 10 ps of signoff
        (worst setup +1.619 ns, hold +0.086 ns)
   PASS handoff-check liberty: 6 models read (late and early at 3 corners), 67 pins each
   PASS handoff-check window: c - d from the late and early models within 10 ps of the output window
   PASS handoff-check pg-netlist: baq_chip_pg.v linked in OpenROAD, 70101 instances, 140219 supply pins
   PASS handoff-check lef: baq_chip 2460 x 2460 um, 66 pins
   PASS handoff-check gds: top cell baq_chip, 2460 x 2460 um, 583 cells, 58 layers
   PASS handoff-check activity: baq_chip_virus.saif read in OpenROAD, 100.00% of the pins and ports annotated
   PASS handoff-check ir-maps: ir_VDD.png and ir_VSS.png decoded, summary with both rails
   handoff-check: 9 passed, 0 failed
   handoff-check-bad: 0 passed, 9 failed; failed as expected

Before and after
~~~~~~~~~~~~~~~~

Against run r18 (release 1.1), whose figures run r26's release part
repeats exactly. Sign-off figures from each ``report.json``, project
figures from the checks above.

.. list-table::
   :header-rows: 1

   * - Figure
     - r18 (release 1.1)
     - r26, ECO (release 1.2)
   * - placed cells (signoff, fill out)
     - 69,849
     - 69,920 (+56 edit cells, +12 diodes, +3 delay cells)
   * - registers
     - 7,738
     - 7,746
   * - ``logic_cells`` / ``synth_cells`` (synthesis of each RTL)
     - 51,906 / 105,655
     - 51,933 / 105,834
   * - setup, func, slow
     - +0.369 ns
     - +0.368 ns
   * - setup, shift, slow
     - +1.620 ns
     - +1.619 ns
   * - hold, worst of modes and corners
     - +0.076 ns (shift, fast)
     - +0.085 ns (func, fast)
   * - clock skew, project check, func / shift
     - 0.535 / 0.552 ns
     - 0.551 / 0.582 ns
   * - clock insertion, project check, func / shift
     - 3.100 / 3.117 ns
     - 3.087 / 3.118 ns
   * - clock skew and latency, signoff
     - 0.549 ns, 3.093 ns
     - 0.580 ns, 3.074 ns
   * - clock-pin slew at typical (limit 150 ps)
     - 143.4 ps
     - 143.4 ps
   * - port skew (clk_sample, slow)
     - 0.350 ns
     - 0.353 ns
   * - power on ``test=virus``, typical
     - 132.62 mW
     - 132.72 mW
   * - virus against workload (``make virus-power``)
     - 133.45 / 122.19 mW
     - 133.56 / 122.29 mW
   * - static IR drop, VDD / VSS
     - 0.669% / 0.627%
     - 0.670% / 0.627%
   * - IR at 1.25 times the virus power
     - 0.836%
     - 0.837%
   * - wire length
     - 2,695,107 um
     - 2,719,375 um
   * - DRC (main and extra rules, density)
     - 0 violations
     - 0 violations
   * - LVS
     - 25 of 25
     - 25 of 25
