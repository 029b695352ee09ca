r27 First ECO revised to hold the clock tree (release 1.3)
==========================================================

The first ECO (input clipping status bits 134 and 135) made again on
release 1.1's database by the revised procedures under ``eco/``: the leaf
rule of design review row R3 with the fallback of R2, routing of what the
edit changes with every net's wires compared after each router pass (R1),
and the count that signoff's frozen item reports (R4). Made by ``make
eco1`` in the checkout and build folder of run r26 (``/var/cache``), whose
release stages were not run again: release 1.1's database is run r26's
(``5_2_route.odb`` SHA-1 ``9d507ad33e1e164d9c0c``, ``6_final.odb``
``760a0ede46dc5cbb9fd1``, read again before the first edit of this run),
and no input of the release's stages changed (``flow/``, ``constraints/``,
``rtl/`` and the settings are those of commit 287f158). 8 threads.

This record gives the tool's own lines; ``runs/runs.csv`` has the row.

Leaf rule (R3)
--------------

``eco/clock_leaves.tcl``, one session a mode on the release's database with
its extraction: a candidate is a clock net whose loads are register clock
pins and, at most, buffers, inverters or delay cells (the tree's dummy
loads); it is taken with every register below it. Each sink, in the edit's
order, is connected to the nearest candidate (32 at most) and judged with
every sink given to it so far, on estimated parasitics (each pin's
extracted figure moved by the estimate's change), at the timer's
resolution; the shift session then judges the whole choice. Round 1
passed in both modes (``eco1_leaves_1_func.rpt``, ``eco1_leaves_1_shift.rpt``):

.. code-block:: text

   window clk_core 2.5992 3.1439 ns   (func; shift: 2.5992 3.1488 ns)
   window clk_sample 2.2020 2.7060 ns
   window clk_ring 1.0900 1.2623 ns
   506 leaves of 1572 register clock nets
   clip_pulse (lane H): clknet_leaf_6_sample_clock_regs (4 loads with 1 new, 3 registers):
     slew 0.0219 ns, latest 2.5029 ns, move up to 0.0016 ns, hold room 0.1763 ns
   h_clip: clknet_leaf_89_sample_clock_regs (6 loads with 1 new, 5 registers): slew 0.0226 ns,
     latest 2.6437 ns, move up to 0.0009 ns, hold room 0.1841 ns
   sample_snapshot[18]: clknet_leaf_89_sample_clock_regs (7 loads with 2 new)
   sample_hold[18]: clknet_leaf_37_ring_clock (8 loads with 1 new, 7 registers): slew 0.0258 ns,
     latest 1.2366 ns, move up to 0.0035 ns, hold room 0.1876 ns
   clip_pulse (lane V): clknet_5_26_0_sample_clock_regs (7 loads with 1 new, 10 registers):
     slew 0.0510 ns, latest 2.6834 ns, move up to 0.0084 ns, hold room 0.1815 ns
   v_clip: clknet_leaf_89_sample_clock_regs (8 loads with 3 new, 7 registers)
   sample_snapshot[19]: clknet_5_19_0_sample_clock_regs (6 loads with 1 new, 24 registers):
     slew 0.0426 ns, latest 2.6468 ns, move up to 0.0028 ns, hold room 0.1751 ns
   sample_hold[19]: clknet_leaf_38_ring_clock (4 loads with 1 new, 3 registers): slew 0.0266 ns,
     latest 1.2250 ns, move up to 0.0047 ns, hold room 0.1341 ns
   shift: every one of the six nets passes (latest 3.1261 ns on clknet_5_26_0, in 2.5992 to 3.1488)

The choice equals release 1.2's leaves; two of the nets are level-5 nets
of the sample tree (``clknet_5_26_0``, ``clknet_5_19_0``), now taken with
the 10 and 24 registers below them. The estimate's moves are small (under
9 ps); release 1.2's routed database showed 16.1 ps on ``clknet_leaf_89``
for its three loads, so the estimate is not a bound; the routed figures
are below.

Three earlier tries of the rule stopped in this run's checkout and are
kept in the commits before 2773ea5: 20 ps of room at the window's late end
and 16 candidates left the status sinks no leaf (every near leaf had 8
loads or a late arrival), and a rule without the dummy loads left the ring
hold registers none (every ring leaf near them carries a dummy load and 8
loads).

Fallback trial (R2)
-------------------

``make eco1-leaf-trial`` (commit 46c552c's rule, ``ECO1_LEAF_MAX_LOADS=0``,
so that no leaf qualifies; functional mode; two copies tried a sink; not
routed). Every sink took the fallback, and no copy passed its own bound:
a copy of the leaf's driver (``sg13g2_buf_16``, placed at the sink) moves
its sibling registers by 9.6 to 30 ps, against the 5 ps that the sibling
check allows:

.. code-block:: text

   clip_pulse (H): buffer sg13g2_buf_16 from clknet_5_2_0_sample_clock_regs at 439.95 1007.25 um:
     sink arrival 2.5471 ns in 2.2020 to 2.7060, 17 sibling registers moved up to 0.0301 ns
   h_clip: buffer sg13g2_buf_16 from clknet_5_18_0_sample_clock_regs at 1532.64 673.78 um:
     sink arrival 2.6433 ns, 28 sibling registers moved up to 0.0101 ns
   h_clip: buffer sg13g2_buf_16 from clknet_5_19_0_sample_clock_regs at 1532.64 673.78 um:
     sink arrival 2.6407 ns, 23 sibling registers moved up to 0.0096 ns
   sample_hold[18]: buffer sg13g2_buf_16 from clknet_3_2__leaf_ring_clock at 1566.00 686.07 um:
     sink arrival 1.2267 ns in 1.0900 to 1.2623, 47 sibling registers moved up to 0.0138 ns
   clip_pulse (V): buffer sg13g2_buf_16 from clknet_3_6_1_sample_clock_regs at 1475.55 1537.87 um:
     sink arrival 2.4844 ns, 84 sibling registers moved up to 0.0143 ns
   clip_pulse (V): buffer sg13g2_buf_16 from clknet_5_26_0_sample_clock_regs at 1475.55 1537.87 um:
     sink arrival 2.6819 ns, 9 sibling registers moved up to 0.0151 ns
   (the other sinks alike; every sink: "trial: no copy of a leaf's driver passes either")

A weakness stands: as written, the fallback cannot pass on this tree, since
the input of a copy of a 16x leaf buffer loads a level-5 net by about
10 ps; the ECO needed no fallback. Where two leaves share a driver input,
the trial tried the same copy twice.

Routing (R1): first attempt, the plan's method
----------------------------------------------

The edit (``eco/clip_status.tcl``, routing in ``eco/eco_route_nets.tcl``)
routed its 127 changed nets and compared every net's wires, vias and pins
with the release after each router pass (``eco/wire_diff.py``); each
unchanged net that differed was routed again whole in the next pass:

.. code-block:: text

   router pass 1: 326 unchanged nets differ from the start
   router pass 2: 37 unchanged nets differ from the start
   router pass 3: 0 unchanged nets differ from the start
   (antenna round 1: 5 nets, 6 diodes, all on changed nets)
   router pass 4: 0 unchanged nets differ from the start
   490 nets routed: 127 changed by the round, 363 unchanged nets touched and routed again whole

The 326 of pass 1 lie all over the die, the clock trunk's among them
(``clk_core_in``, ``clknet_0_clk_core_in``, ``clknet_0_sample_clock`` and
some hundred more). The cause was found by a router pass on the unchanged
release (a session of its own: ``global_route -start_incremental``,
``-end_incremental``, ``detailed_route``, no edit): the router reads 636
``Metal Spacing`` markers in the released layout (292 on Metal1, 325 on
Metal2), between trunk nets and their neighbours, the supply rails and cell
pins, that is at the trunk's non-default rule, which the signed-off DRC
does not hold; it reroutes 290 nets to clear them, 189 of them trunk nets
with the rule. Every router pass of every round does so again: the scan
hold round's first pass on the edit's database touched 252 unchanged nets.

The edit's database (``6_1_clip_status.odb`` with its extraction) against
the release's, ``scripts/clock_arrival_diff.py --limit 0.005`` with the
choice file: skew 0.536 ns in ``func`` (release 0.535) and 0.548 ns in
``shift`` (0.552), but 844 registers moved by more than 5 ps in each mode
(common registers -5.5 to +15.5 ps, median +3.1 ps in shift; the root
stage ``clkbuf_0_clk_core_in`` +2.3 ps, lane H's scalar clocks +10 ps).
FAIL. The run was stopped in the scan hold round.

Routing (R1): second attempt
----------------------------

Commit 7eb5b08: the same edit and scan hold round (touched nets routed
again whole), then, after the scan hold round, each unchanged net whose
geometry differs from the release's gets its released wires back
(``eco/restore_wires.py``: copied path by path from release 1.1's
database, each copy's geometry checked against the release's) unless one of
its released shapes would come within 0.6 um of a new shape (one that the
release's wires of the same net did not have) of a net that keeps the ECO's
wires, or of a cell that the release does not hold; the test repeats until
no more nets are kept. The edit's database is the first attempt's: its
stamp was touched by hand after commit 7eb5b08 added a guard to
``eco/wire_diff.py``'s command line that leaves the edit's work unchanged.

.. code-block:: text

   scan hold round: 3 delay cells (scan inputs of lane V's clip pulse, sample_hold[18] and lane H's
     clip pulse); shift hold at every stitched scan input 0.110 ns or more after them
   router pass 1: 252 unchanged nets differ from the start
   router pass 2: 25 unchanged nets differ from the start
   router pass 3: 0 unchanged nets differ from the start
   283 nets routed: 12 changed by the round, 271 unchanged nets touched and routed again whole
   ECO1 after setup 1.622 hold 0.072 (the round's own view, shift)
   restore_wires: 204 nets given their released wires back, 43 kept
   nets that differ from the release (eco1_nets_differing.rpt, 6_final.odb alike):
     59 new, 71 with changed pins, 43 with changed wires, 3 written again with the same geometry;
     6 of them with the trunk's non-default rule

The 43 nets kept (``eco1_restore.rpt`` gives each with the new shapes
beside it) lie at the new cells and the nets that changed: 11 clock nets
(``clknet_2_0_0_clk_core_in`` beside lane H's sign gate past the survivor
memories, ``clknet_2_3_0_clk_core_in`` and ``_regs`` beside the new load on
``clknet_5_26_0_sample_clock_regs``, two of lane V's scalar clocks beside a
diode and the new cells, three ring and sample leaves at the status
registers, ``clock_split_net17858``) and 32 data nets.
