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
   PASS  rtl 7 of 7
   OPEN  routing 5 of 6 items passed
         fail top_layer: 62 nets above Metal5: clk_core on TopMetal2 at
         390.000 105.000 um, ... [open: tool: the item counts the chip's
         own ports, ...]

The routing item is the tool row of ``signoff/pending``, tried again with
signoff 1.6d: same result.

ECO (release 1.2)
-----------------

The ECO's stages began at 03:29, once the release's GDS existed: parasitic
extraction of the release's database (03:29), the clock leaves of both
modes (03:32, 03:34), the chains (03:37) and the edit with its incremental
route (``eco/clip_status.tcl``). Every ``ECO1`` line of the edit up to the
route equals run r25's (same sites, leaves, chains, 127 changed nets, 401
nets routed again with the trunk's 274).

Status at this record's commit
------------------------------

Written at 04:40, 5 h 36 min into the run. The release's DRC and LVS, the
ECO's route, scan-hold round, GDS and full sign-off, and the project's
checks on both databases had not ended.
