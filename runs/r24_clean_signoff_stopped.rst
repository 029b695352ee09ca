r24 Clean make signoff of commit 11ce2e4, stopped in the release's ECO
======================================================================

``make signoff`` from a clean checkout of commit 11ce2e4 with an empty
build folder and the lock beside it, on 8 threads, started at 15:03. It was
to build release 1.1's database by the frozen flow, its sign-off and checks,
and beside them the first ECO with ``clear_site`` (run r23), its sign-off
and checks. Beside it ran run r23 (4 threads) and, from 17:32, run r25.

What it showed
--------------

.. list-table:: Stages (release, ``FLOW_VARIANT`` base)
   :header-rows: 1

   * - Stage
     - Done at
   * - synthesis; the patched RTL's synthesis beside it (exit 0)
     - 15:05
   * - floorplan, power grid
     - 15:07
   * - placement with scan
     - 15:22
   * - clock tree and both modes' repair
     - 15:39
   * - global route
     - 15:51
   * - detailed route, antenna repair (four rounds), fill cells
     - 17:56
   * - ECO, functional round
     - (written by 18:35)
   * - ECO, shift round
     - (written at 18:45, after the stop)

The detailed route wrote the database hash of runs r11, r16, r18 and r19
(``9d507ad33e1e164d9c0c``, SHA-1 of ``5_2_route.odb``), and the functional
and shift rounds' databases equal run r19's byte for byte
(``5_4_eco.odb`` ``8042c6e0e84ce41e73b2``, ``5_5_eco_shift.odb``
``bf750385a1924b8ccddd``). The flow of release 1.1 therefore still rebuilds
its database from this commit's frozen RTL and scripts up to the hold round.

How it stopped
--------------

Run r23 had shown by 17:30 that the ECO of commit 11ce2e4 fails signoff's
electrical item, so a script was started to stop this run's ECO part when it
began. It looked for processes whose command line held ``make eco1-layout
eco1-gds`` and stopped the first one in this checkout: that was the shell of
the ``signoff`` target's own recipe, whose text holds those words. The
whole run stopped at 18:35, in the release's shift round; that round's
OpenROAD process wrote its database at 18:45. Neither sign-off nor any
check ran, and the ECO part never began. A later stop script must match
the process's own program, not its recipe's text.

``make gds`` was then started again in the same checkout and build folder
at 18:57 (at a lower priority, beside run r25's sign-off), to compare the
release's final database with run r19's; it redid the ECO rounds, since
their stamp had not been written. Its final database has run r19's SHA-1
(``6_final.odb`` ``760a0ede46dc5cbb9fd1``): release 1.1's database comes
out of commit 11ce2e4 unchanged. Its GDS steps ended at 20:50 (exit 0);
the GDS's SHA-1 differs from run r19's (``70f2cb14c196`` against
``ba0e78b54ad1``). A GDS stream holds the time that it was written in its
library header, and the two layouts were not compared by XOR.

Open
----

``make signoff`` from a clean checkout with both configurations has still
not run to its end. The ECO's record of this session is run r25 (commit
705c273 from the working tree, on run r19's database).
