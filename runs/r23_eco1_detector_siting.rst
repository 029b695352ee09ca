r23 First ECO: the full-scale detector sited clear of macro crossings
=====================================================================

Run r21's ECO database failed the project's floorplan check with 141 nets
crossing a macro against the release's 140: lane H's full-scale detector
for I stood at the centre of the lane's sample registers, south of the
survivor memories (y 1,055 to 1,369 um), while ``sample_i[7]`` and all its
loads lie north of them. Commit 11ce2e4 adds ``clear_site``
(``eco/eco_cells.tcl``): a site that would give a net that a new cell reads
its first crossing moves 30 um past the macro's nearer open end, at the same
height, where a pin lies on neither side of the macro. The pins are read as
the floorplan check reads them.

Run r23 is a trial of that commit: ``make eco1-layout eco1-gds`` from the
working tree with ``WORK_HOME`` in a folder of its own whose ``base``
results are run r19's (release 1.1, route hash ``9d507ad33e1e164d9c0c``),
on 4 threads (``NUM_CORES=4``), beside the clean ``make signoff`` of the
same commit (run r24). A trial on 4 threads need not route as a run on 8
does, so its fill list was not taken into ``eco/fill_given_way.txt``.

Edit
----

The edit's own lines (``6_1_clip_status.log``):

.. code-block:: text

   ECO1: net16412 has 8 loads: the new load joins net16414
   ECO1: site 439.9 1007.3 um: u_lane_h.u_sample_capture.sample_i\[7\] would cross
         u_lane_h.u_tcq_i.u_survivor_ram.u_macro; moved to x 1085.2 um
   ECO1: 56 cells added: ...
   ECO1: 127 nets changed: ...
   ECO1: 401 nets routed again with the trunk's 274
   ECO1: 66 cells added, 337 fill cells given way: ...
   ECO1_DONE

The seven cells of lane H's I detector were legalised at x 1,053 to
1,090 um, y 971 to 1,009 um; every other cell stood where run r21 put it
(the same leaves, chains 1,936/1,936/1,937/1,937). Detailed route: 2,521
violations at the first pass, 0 at the seventh; antenna repair gave 10
diodes (r21: 13). The scan-hold round again added 3 delay cells (every
stitched scan input at 0.148 ns or more of shift hold; 15 fill cells gave
way).

Floorplan check on the edited database
--------------------------------------

``flow/check_floorplan.py dump`` of ``6_1_clip_status.odb`` and ``check``
against the release's final database: **PASS**, 140 nets cross a macro with
a detour over 100 um, as on the release's final database (r21: 141).

Sign-off, early run
-------------------

``signoff run signoff/baq_chip_eco1.toml --only logic,layout,timing,goals
-D flow=... --out build/signoff_eco1_r23_early`` on the final database
(the patched RTL's synthesis copied from run r22's folder, the same patch):
**SIGNOFF FAIL**, 19 passed; failed ``electrical`` and ``goals`` (the bench
figure that a partial run leaves out); routing open on its tool row.

.. code-block:: text

   FAIL  electrical   15 of 19 items passed
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst
                u_lane_h.u_sample_capture.sample_i[5]$_DFF_P_/Q 338 fF (at most 300)
           fail capacitance/func/typ_1p20V_25C: ... 303.9 fF (at most 300)
           (the same pin in shift mode)
   PASS  frozen 5 of 5; PASS slack 36 of 36; PASS clocks 13 of 13; PASS equiv 6 of 6
   figures: setup_slack_ns=0.36806 hold_slack_ns=0.091891 power_mw=132.74

The wire capacitance of lane H's I sample nets at the slow corner, from
signoff's parasitics, against run r21's:

.. list-table::
   :header-rows: 1

   * - net
     - r21 (pF)
     - r23 (pF)
   * - ``sample_i[0]`` to ``[2]`` (south of the memories only)
     - 0.030 to 0.049
     - 0.132 to 0.142
   * - ``sample_i[3]``, ``[4]``, ``[6]`` (both sides already)
     - 0.149, 0.191, 0.201
     - 0.215, 0.257, 0.252
   * - ``sample_i[5]`` (both sides already)
     - 0.130
     - 0.289
   * - ``sample_i[7]`` (north only before the ECO)
     - 0.127
     - 0.229

Moving the whole detector took every one of the eight bits round to the
memories' end, and the nets that already went round them were routed again
longer. Commit 705c273 places each gate of a detector by itself: only the
gate that reads a bit from the far side moves, and the sign term compares
bit 7 with bit 0 instead of bit 6 (equal whenever the and/nor terms let a
full scale through), so that in lane H only the sign gate, reading bits 7
and 0 of I, stands past the memories' end. Run r25 is that commit.
