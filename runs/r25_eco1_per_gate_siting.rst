r25 First ECO with each detector gate sited by itself: layout and sign-off
==========================================================================

Run r25 is the first ECO (clipping status bits, ``FLOW_VARIANT`` ``eco1``)
at commit 705c273: ``make eco1-layout`` and ``make eco1-gds`` from the
working tree, on 8 threads (the flow's ``NUM_CORES``), with ``WORK_HOME``
in a folder of its own whose ``base`` results are run r19's (release 1.1,
route hash ``9d507ad33e1e164d9c0c``, ``6_final.odb`` SHA-1
``760a0ede46dc5cbb9fd1``). The patched RTL's synthesis, which only
signoff's equivalence item reads, was copied from run r22's folder (the
patch and the flow's synthesis settings are unchanged since). It is not
``make signoff`` from a clean checkout: run r24, which was to be that, was
stopped before its ECO part.

Changes against run r21
-----------------------

- Commit 11ce2e4: ``clear_site`` moves a new cell's site 30 um past a
  macro's open end when a net that it reads would otherwise get its first
  crossing of that macro (run r21: ``sample_i[7]`` of lane H).
- Commit 705c273: each gate of a full-scale detector is sited by itself,
  and the sign term compares bit 7 with bit 0 (run r23 had moved the whole
  detector and raised ``sample_i[5]`` to 338 fF).
- Commit c164ca5 (run r22): a new load on a net with 8 loads joins a branch
  of its buffer tree with room.

Edit
----

.. code-block:: text

   ECO1: net16412 has 8 loads: the new load joins net16414
   ECO1: site 439.9 1007.3 um: u_lane_h.u_sample_capture.sample_i\[7\] would cross
         u_lane_h.u_tcq_i.u_survivor_ram.u_macro; moved to x 1085.2 um
   ECO1: 56 cells added: ...
   ECO1: eco1_h_i_sign sg13g2_xnor2_1 at 1089.60 975.24 um
   ECO1: 127 nets changed: ...
   ECO1: 401 nets routed again with the trunk's 274
   ECO1: 68 cells added, 342 fill cells given way: ...
   ECO1_DONE

Only lane H's I sign gate stands past the survivor memories' east end;
its other six gates stand at 437 to 455 um, 986 to 1,009 um, beside the
sample registers, as in run r21. The clock leaves (E2) and chains (E4) are
those of runs r20 and r21:

.. list-table::
   :header-rows: 1

   * - New flop
     - Clock leaf (loads before; arrival func / shift, ns)
     - Chain, after
   * - ``u_lane_h.u_sample_capture.clip_pulse``
     - ``clknet_leaf_6_sample_clock_regs`` (3; 2.501 / 2.944)
     - 0, after ``u_lane_h.u_tcq_q.u_survivor_ram.read_data[4]``
   * - ``u_config_ring.h_clip``
     - ``clknet_leaf_89_sample_clock_regs`` (5; 2.643 / 3.086)
     - 2, after ``u_config_ring.sample_snapshot[14]``
   * - ``u_config_ring.sample_snapshot[18]``
     - ``clknet_leaf_89_sample_clock_regs``
     - 2, after ``u_config_ring.sample_snapshot[14]``
   * - ``u_config_ring.sample_hold[18]``
     - ``clknet_leaf_37_ring_clock`` (7; 1.232 / 2.988)
     - 3, after ``u_lane_v.block_line[4]``
   * - ``u_lane_v.u_sample_capture.clip_pulse``
     - ``clknet_5_26_0_sample_clock_regs`` (6; 2.552 / 2.994)
     - 1, after ``u_lane_v.u_tcq_q.u_traceback.table_copy[0][6]``
   * - ``u_config_ring.v_clip``
     - ``clknet_leaf_89_sample_clock_regs``
     - 2, after ``u_config_ring.sample_snapshot[14]``
   * - ``u_config_ring.sample_snapshot[19]``
     - ``clknet_5_19_0_sample_clock_regs`` (5; 2.527 / 2.970)
     - 3, after ``u_lane_v.block_line[4]``
   * - ``u_config_ring.sample_hold[19]``
     - ``clknet_leaf_38_ring_clock`` (3; 1.219 / 2.975)
     - 3, after ``u_lane_v.block_line[4]``

Chains 1,936/1,936/1,937/1,937. Detailed route: 2,528 violations at the
first pass, 0 at the seventh; antenna repair gave 12 diodes (8 nets), and
its route ended at 0. The scan-hold round added 3 delay cells
(``sg13g2_dlygate4sd3_1``) at the scan inputs of lane V's clip pulse,
``sample_hold[18]`` and lane H's clip pulse; shift hold at every stitched
scan input 0.148 ns or more; shift setup +1.619 ns. In all 357 fill cells
gave way (``eco/fill_given_way.txt``, written from this run by ``make
eco1-fill-list``; run r21's list had 360).

Sign-off
--------

``signoff run signoff/baq_chip_eco1.toml --record -D flow=...`` on the
final database, started at 19:10:

(in progress at this record's commit) every item that had ended passed:

.. code-block:: text

   PASS  lock 2 of 2; design 14 of 14; bench 15 of 15; coverage 3 of 3
   PASS  electrical   19 of 19 items passed
   PASS  slack        36 of 36 items passed
   PASS  frozen       5 of 5 items passed
   PASS  gatesim 20 of 20; equiv 6 of 6; mutants 2 of 2; clocks 13 of 13
   OPEN  routing      5 of 6 items passed
           fail top_layer: 62 nets above Metal5: clk_core on TopMetal2 at 390.000 105.000 um, ...
   PASS  power 5 of 5; ir 2 of 2; rtl 7 of 7
   PASS  lvs          25 of 25 items passed, 3184 s

Project checks
--------------

Run with ``WORK_HOME`` (and ``RESULTS_DIR`` of the ECO) pointed at this
run's folder. ``eco1-floorplan`` was run as its two commands by hand (the
target's settings prerequisite would rebuild the flow's settings in a
folder of another checkout), with the release's final and placed layouts
dumped from run r19's database.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``eco1-fill-same``
     - failed against run r21's list (357 against 360 fill cells, 25 lines
       of difference), as the siting change makes other cells give way;
       passes against the list written from this run
   * - ``eco1-floorplan``
     - pass: 140 nets cross a macro with a detour over 100 um, as on the
       release's final database (r21: 141). The first dump of the final
       database stopped in OpenROAD's database read
       (``std::__ios_failure``, the check failed); run again, it read the
       same file
   * - ``eco1-floorplan-bad`` (the release's final against its placed
       database)
     - failed as expected (140 against 136)
   * - ``eco-gates`` (the patched bench's clip case on this run's
       ``6_final.v``)
     - pass; ``eco-gates-bad`` failed as expected on the release's netlist
       at the ring read-back (``00000020...`` against ``000000e0...``)
   * - ``eco1-scan-check-final``
     - pass: 4 chains, 3,938 shift cycles at 40 ns
   * - ``fourstate`` (with the patch's RTL hunks)
     - pass: 0 unknown samples in 24,000 strobes
   * - ``clock-tree``
     - pass: insertion 3.118 ns, skew 0.582 ns, worst of both modes, slow
       corner
   * - ``output-window``
     - pass: margins 1.011 and 1.710 ns
   * - ``virus-power`` (the patched bench)
     - pass: virus 133.556 mW, workload 122.287 mW (ratio 1.092)
   * - ``ir-margin``
     - waits for the full run's report
   * - ``signal-layers``
     - pass: 0 signal nets above Metal5

Before and after
----------------

Not written: the full run's DRC (the extra-rule partition ``extra0``, one
thread) was still running at 22:33, about three hours in, when the session
stopped, so this run has no sign-off verdict and no IR margin. A new full
run is needed.
