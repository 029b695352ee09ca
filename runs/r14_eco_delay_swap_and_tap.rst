r14 ECO with smaller hold cells on the setup paths and a centred sample tap
==========================================================================

Commit 7fcf555 changes the ECO stage only, against r13 (commit 79986b4):

- the functional round first gives each delay cell of the tree stage's
  hold repair on a path that misses setup by less than 0.1 ns the
  smallest delay cell that leaves 0.1 ns of hold at its output pin, timed
  on the extracted wires (only the master changes);
- it writes the functional setup slack at the sample port registers' data
  pins for the shift round;
- the shift round tries four cells at the sample multiplexer's test input
  and keeps the one that brings the sample registers' middle nearest the
  middle of the ``clk_core`` registers; the hold from the sample ports
  that this costs is mended by delay cells at the port registers' data
  pins, each counted against that setup slack;
- the net renaming step, which renamed nothing since the hooks name their
  nets, is replaced by a check that stops the ECO when a net carries an
  instance's name.

Like r12 and r13, the run took r11's build up to the routed and filled
database into a checkout of the commit, with the stage settings' project
path rewritten and the stamps dated in order, and ran ``make gds
route-image``, then ``signoff run signoff/baq_chip.toml --only timing``
and ``make clock-tree`` on the final database. The ECO took 30 min.

Two tries failed before it, in the first round, and are not runs of their
own. Commit 838b453 swapped the cells after the incremental global route
and its estimate, and the resizer then stopped::

   [ERROR EST-0104] inconsistent parasitics state

Commit 7d37f4c estimated again after the swap, with the same error. In
commit 7fcf555 the swap comes before the incremental global route. A trial on r13's
final database also showed that timing read after a cell is swapped back
is wrong (worst setup -10.66 ns where it was -0.13 ns), so the swap reads
the extraction again after any undo; r14 needed none.

The new check was seen to stop on a bad input: on r13's database, with one
net renamed to an instance's name in an OpenROAD session, it stopped with
``ECO: 1 nets share an instance's name, which the SPEF reader would
misread: _097074_``; on the unchanged database it passed.

ECO::

   ECO before   setup -0.448 hold 0.012 setup_violations 3 hold_violations 0
   ECO swap hold18754: sg13g2_dlygate4sd3_1 to sg13g2_dlygate4sd1_1, setup
        through it -0.448 to -0.052 ns, hold 0.816 to 0.664 ns
   ECO swap hold18755: ... -0.052 to 0.352 ns, hold 0.563 to 0.404 ns
   ECO swap hold18347: ... -0.423 to -0.022 ns, hold 0.590 to 0.334 ns
   ECO swap hold18804: ... -0.157 to 0.238 ns, hold 1.047 to 0.889 ns
   ECO swapped  setup -0.022 hold 0.012 setup_violations 1 hold_violations 0
   ECO setup round 0: 0.162 ns on the extracted wires of the unchanged nets
   ECO repaired setup 0.162 hold 0.084 setup_violations 0 hold_violations 0
   ECO2 before  shift arrivals 2.559 to 3.295 ns, skew 0.736 ns
   ECO2: 2 clock nets get a buffer beside their loads
   ECO2 tap u_clk_sample_mux.u_cell: 907 registers from 2.559-3.090 to
        2.757-3.288 ns with 1 delay cells (sg13g2_dlygate4sd1_1); clk_core
        registers 2.709-3.295 ns
   ECO2 after the taps shift arrivals 2.709 to 3.295 ns, skew 0.586 ns
   ECO2: 6 delay cells at 4 sample port registers, up to 0.867 ns of their
        functional setup spent; 0 short of setup
   ECO2: 301 delay cells on scan data inputs, 890 nets changed, 1084 to route
   ECO2 after   setup 1.624 hold 0.009 setup_violations 0 hold_violations 0
   ECO2 after   shift arrivals 2.729 to 3.378 ns, skew 0.649 ns

(The ECO's own arrivals are at slow with the maximum RC; the project's
check reads the nominal extraction.)

Results
-------

``signoff run --only timing``: SIGNOFF FAIL, 7 passed; failed: slack.
Corners, parasitics, clocks, electrical, sdc, constrained and exceptions
pass. What failed::

   fail hold/func/fast_1p32V_m40C  -0.0007 ns,
        u_lane_h.u_tcq_i.u_traceback.table_next[7][1] to table_copy[7][1];
        2 of 15404 endpoints miss, by 0.000823 ns in all
   fail hold/shift/fast_1p32V_m40C -0.000686 ns, the same path; 2 of 15849
   fail pending/setup/func/slow_1p08V_125C  nothing fails under the
        pending row: remove the row

``make clock-tree``::

   clock-tree func: 6531 registers on clk_core, insertion 3.156 ns (limit
     3.5) at u_lane_h.u_tcq_i.block_level16[23], skew 0.593 ns (limit 0.6)
   clock-tree shift: 7738 registers on clk_core, insertion 3.156 ns,
     skew 0.593 ns (limit 0.6) from u_lane_h.block_target[2]
   PASS clock-tree: insertion 3.156 ns, skew 0.593 ns, worst of func and
     shift on 6_final.odb, slow corner, SPEF 6_final.spef

.. list-table:: Before and after (signoff, except the clock tree)
   :header-rows: 1

   * - Class
     - r13
     - r14
   * - setup, func, slow
     - -0.126 ns, 2 endpoints
     - +0.432 ns
   * - hold, worst of both modes
     - +0.009 ns
     - -0.0007 ns, 2 endpoints at fast
   * - clock-pin slew at typical
     - pass
     - pass (142.91 ps)
   * - slew, capacitance, fanout
     - pass
     - pass
   * - shift skew (``make clock-tree``)
     - 0.763 ns
     - 0.593 ns
   * - insertion (``make clock-tree``)
     - 3.128 ns
     - 3.156 ns

Diagnosis
---------

Setup is met: the four swapped cells took the worst branch from -0.448 ns
(the routed database before the ECO, on the ECO's extraction) to +0.238
ns or more through each cell, and the rest of the first round's repair
holds once routed (+0.432 ns in signoff, where r13 read -0.126 ns).

The shift skew is met, 7 ps inside the limit: the sample registers now sit
inside the ``clk_core`` window, so the shift skew equals the functional
one.

The hold miss is a copy register pair, ``table_next`` to ``table_copy``,
with no logic between them. The capture clock of ``table_copy`` runs
through ``eco_clock_buffer19700``, one of the two clock buffers that the
shift round adds; the buffer drives six loads (184 fF once routed), among
them an SRAM clock pin. Before routing, the new buffer's net has no wire,
so the shift round timed the registers behind it about 0.07 ns early and
their hold that much better than routed. r13 had the same buffer and read
+0.009 ns there.

Fix for the next run (commit 5e59e4d): the first round writes the
functional setup slack of every register data pin with less than 0.3 ns
of functional hold, beside the port registers; the shift round gives the
data pins of the registers below its new clock buffers and below a tapped
multiplexer, and of the port registers, delay cells where their shift
hold is under 0.13 ns, within that setup slack less 0.1 ns.
