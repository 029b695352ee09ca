r20 First ECO on release 1.1: clipping status bits (in progress)
================================================================

The first ECO adds the status bits ``h_clip`` (ring bit 134) and
``v_clip`` (bit 135) to the routed database of release 1.1 (run r19's
``6_final.odb``), as ``FLOW_VARIANT`` ``eco1``: ``make eco-tree
eco1-synth eco1-layout`` from the working tree at commits 6e917bc to
323faa2, with ``build/flow`` linked to run r19's flow folder.

Function
--------

``eco/clip_status.patch`` applies to a copy of the frozen tree
(``make eco-tree``). On the copy, ``signoff run
signoff/baq_chip_eco1.toml --only lock,design,bench,coverage,mutants``
passed all five items (6 min 21 s on 4 threads): 15 of 15 bench items
with the new clip case, 794 of 794 lines and 328 of 328 branches,
mutants 29 of 30 (18 of 20 in control logic, the survivors in the
release's logic). 24 mutants of the new logic written by hand (a lost
``take_sample``, a changed compare or constant, a clear that loses a
same-cycle clip, the clip bits in ``ring_alert``, swapped or inverted ring
bits, a lost reset, a pulse that skips the first or last sample of a
block) each fail the clip case. The clip case fails on the release's
netlists, as it must (its ring read-back shows 0 in bits 135:134), and
passes on the release's synthesized netlist with the ECO's cells added by
hand.

The patched RTL was synthesised as the release was (``make eco1-synth``):
105,856 cells against the release's 105,677, and the new registers carry
the names that ``eco/eco1.mk`` gives the ECO's flops
(``u_lane_h.u_sample_capture.clip_pulse$_DFF_PN0_``,
``u_config_ring.h_clip$_DFF_PN0_``,
``u_config_ring.sample_snapshot[18]$_DFFE_PN0P_``,
``u_config_ring.sample_hold[18]$_DFFE_PN0P_`` and the V lane's).

Edit
----

``eco/clip_status.tcl`` adds 56 cells: 8 scan flops (``sg13g2_sdfrbpq_1``)
and 48 gates, 21 for each lane (two full-scale detectors of 7 gates, the
clip, the inverse of ``sample_valid``, the line's ``take_sample``, the
pulse's AND, the sticky bit's a21o, the snapshot and hold multiplexers and
the ring bit's a21o) and 4 shared (the inverse of the sample-domain clear,
the snapshot and hold enables, the ring load). Every line below is the
script's own output:

.. code-block:: text

   ECO1: scan: 4 chains of 1935 1935 1934 1934 flops
   ECO1: clock leaf clknet_leaf_6_sample_clock_regs for a sink at 439.9 1007.3 um, 17.0 um away: func clk_sample 3 0 2.5012 2.5013 0.0200, shift clk_core 3 0 2.9440 2.9440 0.0200
   ECO1: clock leaf clknet_leaf_89_sample_clock_regs for a sink at 1532.6 673.8 um, 8.6 um away: func clk_sample 5 0 2.6429 2.6429 0.0200, shift clk_core 5 0 3.0856 3.0856 0.0200
   ECO1: clock leaf clknet_leaf_37_ring_clock for a sink at 1566.0 686.1 um, 31.7 um away: func clk_ring 7 0 1.2322 1.2326 0.0200, shift clk_core 7 0 2.9882 2.9885 0.0200
   ECO1: clock leaf clknet_5_26_0_sample_clock_regs for a sink at 1475.5 1537.9 um, 75.2 um away: func clk_sample 6 0 2.5516 2.5537 0.0500, shift clk_core 6 0 2.9943 2.9964 0.0500
   ECO1: clock leaf clknet_5_19_0_sample_clock_regs for a sink at 1532.6 673.8 um, 15.0 um away: func clk_sample 5 0 2.5270 2.5270 0.0400, shift clk_core 5 0 2.9697 2.9697 0.0400
   ECO1: clock leaf clknet_leaf_38_ring_clock for a sink at 1566.0 686.1 um, 57.9 um away: func clk_ring 3 0 1.2191 1.2197 0.0200, shift clk_core 3 0 2.9750 2.9756 0.0200
   ECO1: scan: u_lane_h.u_sample_capture.clip_pulse$_DFF_PN0_ into chain 0 after u_lane_h.u_tcq_q.u_survivor_ram.read_data\[4\]$_DFF_P_, ..., 15.4 um from it
   ECO1: scan: u_config_ring.h_clip$_DFF_PN0_ into chain 2 after u_config_ring.sample_snapshot\[14\]$_DFFE_PN0P_, ..., 3.3 um from it
   ECO1: scan: u_config_ring.sample_hold\[18\]$_DFFE_PN0P_ into chain 3 after u_lane_v.block_line\[4\]$_DFF_P_, ..., 209.2 um from it
   ECO1: scan: u_lane_v.u_sample_capture.clip_pulse$_DFF_PN0_ into chain 1 after u_lane_v.u_tcq_q.u_traceback.table_copy\[0\]\[6\]$_DFF_P_, ..., 216.5 um from it
   ECO1: scan: u_config_ring.sample_snapshot\[19\]$_DFFE_PN0P_ into chain 3 after u_lane_v.block_line\[4\]$_DFF_P_, ..., 254.9 um from it
   ECO1: scan: chains of 1936 1936 1937 1937 flops
   ECO1: 127 nets changed

A leaf line gives the clock, the leaf's loads before the new one, whether
a clock gate lies above it, its sinks' earliest and latest arrival (ns,
from the clock's pad) and its slowest clock pin edge at typical. The
windows of the register arrivals were clk_sample 2.202 to 2.706 ns and
clk_ring 1.090 to 1.262 ns in ``func``, clk_core 2.599 to 3.149 ns in
``shift``. Every chosen leaf is ungated, had at most seven loads before each new
sink, counting the ECO's earlier ones (``clknet_leaf_89_sample_clock_regs``
takes three and ends at eight, the kit's fanout limit), and lies inside both windows with 20 ps to spare
at the late end. Two shortcomings of the rule as run: the typical slew is
read from ``report_slews``, which prints it to 10 ps, and the slew after
the new load is not predicted but left to signoff's clocks check. No leaf
buffer was needed, so the fallback that the review asked for (a leaf
buffer where no leaf qualifies) is not written; the script stops with an
error instead.

The chains stay within one flop of each other: the assignment of the
eight flops to chains is the one with the least scan wire among all that
end with two chains of 1,937 and two of 1,936. No new flop follows a
synchronizer's first stage. The longest new scan link is 255 um.

Attempts
--------

The edit failed three times before the run that this record follows, each
on placing fill cells, never on the logic:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Failure
     - Change
   * - fill cells taken out within 30 um of the new cells
     - ``DPL-0036``: no gap near the status registers took a scan flop
       (three flops unplaced)
     - window of 100 um
   * - window of 100 um
     - legalised and routed (0 router violations), then ``DPL-0036`` when the antenna repair placed its
       diodes outside the window (11 antenna violations)
     - every fill cell taken out and put back by name
   * - every fill cell out, put back by name, then ``filler_placement``
     - routed, 0 antenna violations after three repair rounds, then
       ``DPL-0033``: ``filler_placement`` filled over the fill cells put
       back, since it takes fill cells for free space
     - one-site fill cells only where a fill cell that gave way leaves a
       site uncovered

Fourth attempt
--------------

The fourth attempt (commit 4a03028's scripts) ran from 05:00 to 06:16
and ended with ``ECO1_DONE``: the 56 cells legalised among the locked
cells of the release, the 127 changed nets routed to 0 router violations,
three rounds of the router's antenna repair (11, 3, then 1 violation, 0
at the end), ``check_placement`` clean with the fill cells put back, and
the database written as ``6_1_clip_status.odb``:

.. code-block:: text

   ECO1: 78 cells added, 364 fill cells given way: FILLER_391_825 FILLER_391_823 FILLER_322_2336 ...
   ECO1 after setup -4.358 hold -3.110 setup_violations 17 hold_violations 17

The 78 added cells are the 56 of the edit and 22 antenna diodes. No
one-site fill cell was needed. The session's own summary reads the same
before and after the edit; its 17 misses come from the session, which
loads the functional SDC at three corners together without signoff's port
budgets, and were not traced further. Only signoff's timing of the ECO
database will judge the edit.

Open
----

When this record was written, the scan hold round was running. Not run
yet: the rest of the scan hold round, the final report, the GDS, ``signoff run
signoff/baq_chip_eco1.toml --record`` with its ``[frozen]`` item and the
goals on cells added, moved and removed, the project's checks on the ECO
database (``make eco1-checks``), the clip case on the ECO's netlist
(``make eco-gates``), and ``make signoff`` from a clean checkout with the
ECO beside the release.
