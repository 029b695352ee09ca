r26 Clean make signoff of commit 287f158 with both configurations
================================================================

``make signoff`` from a clean checkout of commit 287f158 with an empty
build folder (a link to a new folder under ``/var/cache``) and the lock
beside it, on 8 threads (the flow's ``NUM_CORES``), started at 23:04 with
nothing else running on the machine. It builds release 1.1's database by
the frozen flow, runs its full sign-off and checks, and beside them the
first ECO (release 1.2) on that database, its full sign-off and checks.

This record is written while the run goes on; each section says what had
ended at its commit.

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

Status at this record's commit
------------------------------

Written at 06:27, 7 h 23 min into the run, shortly before the session's
end stops it. Neither sign-off has a verdict: each waits on its DRC's
single-core extra-rule partitions. The project's checks on both databases,
which ``make signoff`` runs after both sign-offs, had not begun. Every item
of both sign-offs that ended passed, with routing open on its tool row
alone, and both databases equal run r19's and run r25's.

Since the flow's stages are done and stamped in this checkout's build
folder, ``make signoff`` run again in the same checkout redoes only the two
sign-offs (each empties its folder first) and the checks, about four to
five hours on this machine as it is now.
