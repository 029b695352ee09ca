r17 ECO clock buffers at the slow clock pins alone
=================================================

Cause
-----

Run r16 failed only the project's skew limit (0.643 ns in both modes).
On its final database, timed as ``make clock-tree`` times it (slow
corner, SPEF, no derates), the latest register clock pins were::

   block_level16[23]      3.212 ns   eco_clock_net19698
   block_level16[47]      3.212 ns   eco_clock_net19698
   block_level16[44]      3.166 ns   eco_clock_net19698
   block_level16[46]      3.158 ns   eco_clock_net19698
   trellis_code_table[*]  3.11 to 3.155 ns, behind u_lane_h.u_trellis_gate
   earliest: path_metric[54]  2.569 ns (acs_clk)

The shift round's ``eco_clock_buffers`` had moved every load of each
slow clock net onto its new buffer, placed beside the load nearest the
loads' centre:

- ``clknet_5_18__leaf_u_lane_h.u_tcq_i.block_clk`` drives four
  ``block_level16`` registers, two beside the driver (y about 500 um) and
  two 210 um north (y about 708 um), whose clock pins were the slow ones.
  The buffer went beside the north pair, so the south pair got the
  buffer's delay and a wire back south on top of their own.
- ``clknet_leaf_1_clk_core_in`` drives the H lane's trellis and block
  clock gates, two tree buffers, an antenna diode and the survivor
  SRAM's ``A_CLK``, 370 um west. Only the SRAM pin was slow. The buffer
  went beside the block gate, so both gates took their clock one buffer
  later, and the SRAM pin still sat at the end of the long wire (0.279 ns
  of slew at slow in r16).

Fix
---

Commit 9c8cab8: the buffer takes only the slow clock pins of the net, at
the pin when only one is slow, else at the slow standard-cell pin nearest
their centre; the other loads keep their driver. The round prints each
buffer's pins and each clock net still slow after it.

Run
---

Stage-resumed on run r16's build: a clean checkout of 9c8cab8, with r16's
results up to the routed and filled database copied in, the project path
in the stage settings rewritten and the stamps dated in order, so that
``make gds route-image`` redid the ECO stage and everything after it
(13:32 to 14:07; the ECO stage took 25 minutes), then ``signoff run
signoff/baq_chip.toml --only timing --out build/signoff_timing`` and
``make clock-tree``.

ECO::

   ECO repaired setup 0.162 hold 0.084 setup_violations 0 hold_violations 0
     (the first round is unchanged and equals r16's)
   ECO2 before  shift arrivals 2.559 to 3.295 ns, skew 0.736 ns
   ECO2: clock net clknet_5_18__leaf_u_lane_h.u_tcq_i.block_clk: buffer at
         932.597 1419.135 for 4 loads' 2 slow pins: block_level16[44],
         block_level16[46] (slew at slow 0.206 0.207 ns)
   ECO2: clock net clknet_leaf_1_clk_core_in: buffer at 718.425 1368.55
         for 6 loads' 1 slow pins: u_survivor_ram.u_macro/A_CLK
         (slew at slow 0.222 ns)
   ECO2 after the taps shift arrivals 2.709 to 3.295 ns, skew 0.586 ns
   ECO2: 910 registers and SRAMs retimed, 34 port registers; 44 delay cells
         at 42 data pins; 265 delay cells on scan data inputs
   ECO2 after   setup 1.618 hold 0.086 setup_violations 0 hold_violations 0
   ECO2 after   shift arrivals 2.723 to 3.308 ns, skew 0.585 ns
   ECO2 after: 1 clock nets with clock pins over 0.22 ns at slow or 0.135 ns
         at typical: clknet_5_10_0_sample_clock_regs (pad_i[2], 0.178 ns at slow)
   ECO3 round 0: 0 endpoints under 0.05 ns of hold, 0 delay cells
   ECO3: 274 nets changed (the trunk nets, routed again), 274 to route
   ECO3 after   setup 1.620 hold 0.087 setup_violations 0 hold_violations 0

(The ECO's arrivals carry the SDC's 5% derates and the scaled
capacitance; the project's clock-tree check takes them without either.)
The shift round's own skew now holds through its route (0.586 ns before,
0.585 ns after), where r16's went from 0.586 to 0.713 ns.

Results::

   signoff --only timing: SIGNOFF PARTIAL, 8 passed (parasitics, slack 36 of
   36, corners, electrical 19 of 19, constrained, clocks 13 of 13, sdc,
   exceptions); setup +0.36881 ns, hold +0.07598 ns, clock-pin slew at
   typical 143.409 ps

   clock-tree func:  insertion 3.100 ns at traceback.fetch_first,
                     skew 0.535 ns from path_metric[54]
   clock-tree shift: insertion 3.117 ns at sample_capture.allocate_line[4],
                     skew 0.552 ns from path_metric[54]
   PASS clock-tree: insertion 3.117 ns, skew 0.552 ns

.. list-table:: Before and after
   :header-rows: 1

   * - Class
     - r16
     - r17
   * - setup, func, slow (signoff)
     - +0.382 ns
     - +0.369 ns
   * - hold, worst (signoff)
     - +0.019 ns
     - +0.076 ns
   * - clock-pin slew at typical (signoff)
     - 141.4 ps
     - 143.4 ps
   * - skew (``make clock-tree``)
     - 0.643 ns in both modes
     - 0.535 ns func, 0.552 ns shift
   * - insertion (``make clock-tree``)
     - 3.212 ns
     - 3.117 ns
   * - ECO2 delay cells at data pins / scan inputs
     - 126 / 306
     - 44 / 265
   * - ECO3 delay cells
     - 38
     - 0

Not run on r17: the DRC decks, LVS, IR, power and the rest of signoff,
and the project's other checks; run r18 runs them all from a clean
checkout of the same commit. The third round still routes every trunk
net again when it has nothing to change (274 nets); the round's own
view read 1.618 ns and 0.086 ns before that route and 1.620 ns and 0.087
ns after, and the clock tree was not timed between the rounds. That
route is kept for run r18, which builds the same commit.
