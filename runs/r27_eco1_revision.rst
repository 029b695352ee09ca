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

Stamps touched by hand
----------------------

Three stamps of ``FLOW_VARIANT`` eco1 were touched by hand in this run's
checkout, each where the stage's own work was done and only a file that
changes nothing of that work had changed since; a clean checkout of the
final commit redoes all three:

- ``leaves`` (new in a3ff75a): the leaf rule ran at 14:30 to 14:58 from
  commit 69c67a3; since then ``eco/eco_cells.tcl``, which the leaf session
  sources, only lost the routing procedures to ``eco/eco_route_nets.tcl``.
- ``edit``: the edit ran at 15:19 to 16:20 from commit 2773ea5; commit
  7eb5b08 then added a ``__main__`` guard to ``eco/wire_diff.py``, whose
  ``dump`` and ``touched`` commands the edit calls, with the same output.
- ``scan_hold`` (new in 84b26a6): the scan hold round ran at 16:59 to
  17:47 from commit 7eb5b08, whose ``eco/clip_scan_hold.tcl``,
  ``eco/eco_route_nets.tcl`` and ``eco/wire_diff.py`` no later commit
  changes.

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

The final database (``make eco1`` exit 0 at 18:35, GDS included):
``6_final.odb`` SHA-1 ``d4322be44c3a562bbd30``; release 1.1's
``5_2_route.odb`` ``9d507ad33e1e164d9c0c`` and ``6_final.odb``
``760a0ede46dc5cbb9fd1`` read again at the end, unchanged. Cells added
65: the edit's 56, 6 antenna diodes (12 in release 1.2), 3 delay cells;
346 fill cells gave way (``eco/fill_given_way.txt`` written again by
``make eco1-fill-list``).

A first try of the restore (commit 7eb5b08) copied the patches (``RECT``)
wrongly: the decoder gives a patch's offsets only through references,
which its Python binding cannot pass, and the path iterator skips patches,
so the geometry check did not see the loss; signoff's frozen item, which
compares each net's DEF statement, read 425 nets rerouted. Commit 84b26a6
takes the patches from the release's DEF and compares DEF statements, as
signoff does; its database is the one above.

Clock arrivals (``make eco1-clock-arrivals``)
---------------------------------------------

Release 1.1's and the ECO's final databases, slow corner, each with its own
extraction, from the clock's pad, ``--limit 0.005`` with the leaf choice:

.. code-block:: text

   func  before: 6531 registers, earliest 2.565 ns, latest 3.100 ns, skew 0.535 ns
   func  after:  6531 registers, earliest 2.566 ns, latest 3.103 ns, skew 0.538 ns
   func: common registers moved -2.2 to +7.5 ps (median +1.0 ps)
   func: 33 registers moved by more than 5.0 ps; 0 registers below the 6 nets that took a new load
   shift before: 7738 registers, earliest 2.565 ns, latest 3.117 ns, skew 0.552 ns
   shift after:  7746 registers, earliest 2.566 ns, latest 3.118 ns, skew 0.552 ns
   shift: common registers moved -2.3 to +17.6 ps (median +1.0 ps)
   shift: 119 registers moved by more than 5.0 ps; 46 registers below the 6 nets that took a new load
   FAIL: 152 register clock arrivals moved by more than 5.0 ps

The check measures ``clk_core``'s registers, as ``make clock-tree`` does,
so in ``func`` the sample and ring registers on the chosen leaves are not
in it; in shift all 46 below the six nets are listed with their moves
(``clknet_5_19_0``: 23, ``clknet_5_26_0``: 9, ``clknet_leaf_37``: 6,
``clknet_leaf_89``: 4, up to +16.7 ps, ``clknet_leaf_38`` and
``clknet_leaf_6``: 2 each). The registers that moved by more than 5 ps
sit below lane H's gated clocks (``u_tcq_i.block_clk``: 34,
``u_block_metadata_queue`` allocate and push clocks: 86), three
``clk_core_in_regs`` leaves (28) and ``eco_clock_net19698`` (4); their
trunk nets are among the 11 clock nets that the restore kept, beside the
ECO's new cells (``clknet_2_0_0_clk_core_in`` beside lane H's sign gate
past the survivor memories' open end). The check failed, as a bad input
should, on release 1.2's ECO database (13,632 moves over 5 ps in the two
modes, lane H's trellis clocks up to -49 ps), and on this run's first
attempt (844 in each mode).

Target missed after two attempts; best figure 152 moves (33 and 119), from
-2.3 to +17.6 ps. Cause: the kept clock nets, rerouted by the router beside
new cells. A third attempt would give the clock nets precedence (restore
them first and route the data nets that then meet them again), or site
lane H's sign gate away from the trunk; it was not run in this session.

The estimate of the leaf rule does not bound the routed move: it gave
0.9 ps (functional) and 2.7 ps (shift) on ``clknet_leaf_89`` for three
loads, where the routed database shows +16.7 ps, as release 1.2's did
(16.1 ps). A weakness.

Chosen leaves measured again (``make eco1-leaf-measure``, typical corner,
``6_final.spef``):

.. code-block:: text

   ECO1 leaf clknet_5_19_0_sample_clock_regs: 6 loads, slowest clock pin edge at typical 0.0440 ns: passes
   ECO1 leaf clknet_5_26_0_sample_clock_regs: 7 loads, slowest clock pin edge at typical 0.0449 ns: passes
   ECO1 leaf clknet_leaf_37_ring_clock: 8 loads, slowest clock pin edge at typical 0.0243 ns: passes
   ECO1 leaf clknet_leaf_38_ring_clock: 4 loads, slowest clock pin edge at typical 0.0282 ns: passes
   ECO1 leaf clknet_leaf_6_sample_clock_regs: 4 loads, slowest clock pin edge at typical 0.0221 ns: passes
   ECO1 leaf clknet_leaf_89_sample_clock_regs: 8 loads, slowest clock pin edge at typical 0.0317 ns: passes
   ECO1 leaves measured: 6, failing: 0

Fallback and leaf checks seen to fail
-------------------------------------

``make eco1-leaf-measure ECO1_LEAF_SLEW=0.03`` on the final database
failed (exit 2) on three leaves (``clknet_5_19_0`` 0.0440 ns,
``clknet_5_26_0`` 0.0449 ns, ``clknet_leaf_89`` 0.0317 ns), as a bad bound
should; with the default bound it passed again.

Sign-off (partial)
------------------

``signoff run signoff/baq_chip_eco1.toml --only`` every check but ``drc``
at commit 41b47e3, on the final database above (default output folder).
The DRC (about 4 h 30 min on this machine, its ``extra0`` partition on one
core) was not run, so this is no sign-off; the full ``--record`` run of
the Done-when was not made.

.. code-block:: text

   PASS  lock 2 of 2; design 14 of 14; bench 15 of 15; coverage 3 of 3; size 2 of 2
   PASS  structure 6 of 6; placement 3 of 3; antenna 1 of 1; parasitics 3 of 3
   PASS  electrical 19 of 19; slack 36 of 36; grid 11 of 11; corners 12 of 12
   PASS  crossings 7 of 7; constrained 19 of 19; clocks 13 of 13; exceptions 3 of 3
   PASS  sdc 22 of 22; equiv 6 of 6; mutants 2 of 2; macros 19 of 19; gatesim 20 of 20
   PASS  frozen 7 of 7 (note: clock_tree: frozen.except allows 8 changes)
   PASS  power 5 of 5; ir 2 of 2; rtl 7 of 7; lvs 25 of 25
   OPEN  routing 5 of 6 items passed (top_layer: the tool row)
   FAIL  goals 10 of 11 items passed
         fail nets_rerouted/min: 173 (at least 174)
   SIGNOFF FAIL baq_chip_eco1 (not signed off): 27 passed; failed: goals; open: routing;
     not applicable: rebuilt, levels, faults; not run: drc, record

The goal had been set to the restore step's count of DEF statements that
differ (174). Signoff's own DEF files of the frozen item differ in the same
174 statements, and one of them (``net18827``) only in the order of its
route pieces, which signoff does not count. Commit 291415b sorts the
pieces in the count and sets the goal to 173; the nets given back are
chosen as before. ``make eco1`` run again at commit 291415b redid the
restore step, the finish and the GDS (the layout stamp's input changed):
the same 308 nets given back and 44 kept, ``6_final.odb`` again SHA-1
``d4322be44c3a562bbd30``, and the report now reads "nets that differ from
the release: 173 (59 new, 71 with changed pins, 43 with changed routing)".
``signoff run --only frozen,goals`` on it (commit 2b7d872, its own output
folder): frozen 7 of 7, and the goal items ``cells_added`` (59 in 56 to
68), ``cells_moved`` and ``cells_removed`` (0) and ``nets_rerouted`` (173
at least 173, at most 173) pass; ``bench_lane_msps`` and ``die_area_um2``
could not be judged in that run (their checks were left out; both passed
in the partial run above).

Before and after
----------------

Release 1.1 (run r18, the same in r26), release 1.2's ECO (run r26) and the
revised ECO (this run; partial sign-off, no DRC):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - ECO, release 1.2
     - Revised ECO
   * - cells added (frozen item; netlist, no fill or diodes)
     - 
     - 59
     - 59
   * - antenna diodes, delay cells
     - 
     - 12, 3
     - 6, 3
   * - nets rerouted (frozen item)
     - 
     - 252
     - 173
   * - setup, func, slow
     - +0.369 ns
     - +0.368 ns
     - +0.365 ns
   * - hold, every mode and corner
     - +0.076 ns
     - +0.085 ns
     - +0.075 ns
   * - skew and insertion, ``func`` (project check)
     - 0.535, 3.100 ns
     - 0.551, 3.087 ns
     - 0.538, 3.103 ns
   * - skew and insertion, ``shift`` (project check)
     - 0.552, 3.117 ns
     - 0.582, 3.118 ns
     - 0.552, 3.118 ns
   * - release registers moved over 5 ps (func / shift)
     - 
     - 6,531 / 7,101
     - 33 / 119
   * - clock-pin slew at typical (limit 150 ps)
     - 143.4 ps
     - 143.4 ps
     - 147.1 ps (``u_lane_h.u_sample_capture.pad_i[2]``)
   * - signoff's skew and latency
     - 0.549, 3.093 ns
     - 0.580, 3.074 ns
     - 0.549, 3.095 ns
   * - IR drop, VDD / VSS; at 1.25 times (``make ir-margin``)
     - 0.669% / 0.627%; 0.836%
     - 0.670% / 0.627%; 0.837%
     - 0.670% / 0.627%; 0.837%
   * - power on ``test=virus``
     - 132.62 mW
     - 132.72 mW
     - 132.72 mW
   * - DRC (main and extra rules, density)
     - clean
     - clean
     - not run
   * - LVS
     - 25 of 25
     - 25 of 25
     - 25 of 25

The worst clock-pin slew rose by 3.7 ps at a lane H sample register; its
leaf is not one that took a new load, and was not traced in this run.

Project checks
--------------

``make eco1-checks`` at commit 06f3610 (exit 2): fill list the same as
the committed one (written from this run), floorplan PASS (140 crossing
nets, as release 1.1's final database) and its bad case failing, the clip
case PASS on the final netlist and FAIL on the release's, leaf measure
PASS, scan shift PASS (4 chains, 3,938 shift cycles), four-state PASS,
clock tree PASS (insertion 3.118 ns, skew 0.552 ns, worst of both
modes), output window PASS (1.011 and 1.711 ns), virus power PASS
(133.559 against 122.290 mW, ratio 1.092), signal layers PASS;
``eco1-clock-arrivals`` FAIL (152 moves); ``ir-margin`` could not read the
sign-off's report, which the partial sign-off was still writing, and
passed when run again after it (0.837% at 1.25 times the virus power).

Hand-off
--------

``make handoff HANDOFF_TREE_TARGET=``, ``make handoff-check`` and ``make
handoff-check-bad`` in this run's checkout at commit 3bcb96e, on the revised
database and the partial sign-off's output folder (19:45 to 20:05):

.. code-block:: text

   PASS handoff-check timing: func.sdc at 3 corners, one session each, within 10 ps of signoff
        (worst setup +0.365 ns, hold +0.087 ns)
   PASS handoff-check shift: shift.sdc at 3 corners, within 10 ps of signoff (worst setup +1.619 ns, hold +0.075 ns)
   PASS handoff-check liberty, window, pg-netlist (70095 instances), lef, gds, activity (100.00%), ir-maps
   handoff-check: 9 passed, 0 failed
   handoff-check-bad: 0 passed, 9 failed; failed as expected

What this run leaves open
-------------------------

- The 5 ps target on release registers' clock arrivals (152 moves, up to
  +17.6 ps), after two attempts; the third is not run.
- The full ``signoff run signoff/baq_chip_eco1.toml --record`` with DRC,
  and with it the declaration of release 1.3.
- The worst clock-pin slew, 147.1 ps against release 1.1's 143.4 ps, not
  traced.
- The leaf rule's estimate does not bound the routed move, and the
  fallback cannot pass its own bound on this tree.

