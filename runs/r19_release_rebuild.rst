r19 Release 1.1 rebuilt from a clean checkout
============================================

Build
-----

``make signoff`` from a clean checkout of commit 1d9ea45 with an empty
build folder and the lock beside it, on 8 threads, started at 23:20.
Commit 1d9ea45 adds only the locked limits file of the first ECO to commit
6cf83e8, whose flow is that of 9c8cab8 (run r18). The run is the database
of release 1.1, on which the first ECO is made and from which the
hand-off views were built and checked.

Helpers building the ECO's bench and the hand-off ran beside it, so its
stage times are longer than r18's and do not measure the flow.

.. list-table:: Stages
   :header-rows: 1

   * - Stage
     - Done at
   * - synthesis
     - 23:23
   * - floorplan, power grid
     - 23:24
   * - placement with scan
     - 23:37
   * - clock tree and both modes' repair
     - 23:51
   * - global route
     - 00:02
   * - detailed route (6,284 s), antenna repair, fill cells
     - 01:47
   * - ECO, three rounds, final report
     - 02:42
   * - GDS, seal ring, fill
     - 03:04

The detailed route wrote the database hash of runs r11, r16 and r18
(``9d507ad33e1e164d9c0c``, ``5_2_route.odb``). The hashes of the other
stages were not compared, since r18's record keeps only this one.

Release run
-----------

``signoff run signoff/baq_chip.toml --release --out build/signoff_release``
on the database, started at 03:05 beside the recorded run below:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        36 of 36 items passed, 532 s
   FAIL  routing      5 of 6 items passed, 1551 s
           fail top_layer: 62 nets above Metal5: clk_core on TopMetal2 at 390.000 105.000 um, ...
   PASS  lvs          25 of 25 items passed, 3514 s
   PASS  drc          3 of 3 items passed, 3883 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF FAIL baq_chip (not signed off): 29 passed; failed: routing; not applicable: frozen, rebuilt, levels, faults

Only ``routing:top_layer`` failed, the item of the tool row: a release
run takes no pending row, and the item counts the 62 bond pad ports on
TopMetal2 as signal shapes. Every other item passed, the lock item
included. Its figures equal ``runs/signoff.csv`` (r18): setup +0.36881 ns,
hold +0.07598 ns, power 132.62 mW, 105,655 synthesized cells, wire length
2,695,110 um.

Recorded run
------------

The make's own ``signoff run signoff/baq_chip.toml --record`` started at
03:05 beside the release run. By 05:00 every item but the DRC had ended
with the release run's results, ``routing`` open on the tool row; its DRC
with the kit's extra rules was still running when this record was
written.

Hand-off
--------

``make handoff handoff-check handoff-check-bad`` on the database, with
``HANDOFF_FLOW`` and ``HANDOFF_SIGNOFF`` pointed at this build, at commit
eea963c's hand-off scripts: ``handoff-check`` passed 9 of 9, and
``handoff-check-bad`` failed 9 of 9 as it must. Each corner and mode was
timed in a session of its own on the hand-off netlist with signoff's SPEF
of the corner:

.. list-table:: Worst slack (ns), hand-off netlist against signoff
   :header-rows: 1

   * - Mode
     - Corner
     - Setup
     - Hold
   * - func
     - slow
     - +0.369 / +0.369
     - +0.221 / +0.221
   * - func
     - typical
     - +0.654 / +0.654
     - +0.162 / +0.162
   * - func
     - fast
     - +0.537 / +0.537
     - +0.087 / +0.087
   * - shift
     - slow
     - +1.620 / +1.620
     - +0.221 / +0.221
   * - shift
     - typical
     - +5.414 / +5.414
     - +0.159 / +0.159
   * - shift
     - fast
     - +7.393 / +7.393
     - +0.076 / +0.076

The power-aware netlist holds 69,277 standard cells, 572 antenna cells, 9
SRAMs, 62 signal pads, 22 supply pads, 4 corner cells and 84 bond pads,
each count equal to the database's. The 232,855 fill cells and 70 I/O
fillers are left out. The first check read signoff's figures from its
session files, since no ``report.json`` was written yet. ``make
handoff-check`` was run again at 04:55 with ``HANDOFF_SIGNOFF`` at the
release run's folder, whose parasitics are the recorded run's: 9 of 9
passed, with signoff's figures read from its ``report.json`` and all
twelve slacks equal to the picosecond.
