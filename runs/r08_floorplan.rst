r08 Floorplan for the SRAM detours
==================================

Run r06 missed setup by 1.865 ns on nets that the router took round the
SRAMs, where global route had estimated -0.14 ns. No signal layer crosses an
SRAM from north to south, and the placer's wirelength model does not know
it, so it split connected logic across a macro. This run looked for the
floorplan that leaves the fewest such nets, judged at placement, and closed
the way that global route had across the macros.

Global route over the SRAMs
---------------------------

The SRAM abstracts obstruct Metal1 to Metal3 in full, but on Metal4 they
leave 128 full-height gaps between the supply straps (183 um of the
702.83 um width of a survivor memory, the widest gap 4.94 um). Global route
counts those gaps as capacity and drew its guides across the macros; the
detailed router, which must keep the strap spacing, took the nets round
them, so the parasitics that the repair at global route and its estimate
used were far too short. ``flow/hooks/route_layers.tcl`` now sets the
capacity of Metal2 to Metal4 over each SRAM to zero, except a 10 um strip
along its pin face. On the first database of the new floorplan (the
shared-channel variant below, commit 412035a) global route then saw the
detours: 0 overflow, setup -0.557 ns with a TNS of -19.4 ns before its
repair and -0.53 ns (TNS -1.40 ns) after it, on the H i branch metric.

Macro plans compared at placement
---------------------------------

Every variant keeps the outline frozen with the RTL (core 1,754.88 x
1,757.70 um, die 2,460 um) and moves the packer buffer into the southeast
corner, flush with the east and south edges, with its pins facing north.
Only one net then crosses it, against 220 in r07. The count is of nets with
at most 32 pins and with pins on both sides of a macro, straight across it,
whose way round the nearer open end is over 100 um longer; the west and
east columns are the nets at the H survivor pair and at the V input buffer
and gain memory.

.. list-table::
   :header-rows: 1

   * - Stacked pairs
     - Place density
     - Crossing nets
     - West pair
     - East pair
     - Worst detour (um)
   * - shared channel (60 um of rows)
     - 0.60
     - 375
     - 266
     - 100
     - 1,393
   * - shared channel, 436 um of rows for the H trellis
     - 0.60
     - 357
     - 273
     - 75
     - 1,396
   * - back to back
     - 0.60
     - 202
     - 142
     - 51
     - 1,330
   * - shared channel
     - 0.72
     - 255
     - 204
     - 43
     - 1,357
   * - back to back (chosen)
     - 0.72
     - 136
     - 117
     - 11
     - 1,293

With a shared channel the H trellis overflowed the channel into the rows
behind each memory, which are nearer by wirelength than the channel's
mouth: of the H i trellis registers 948 lay north of the pair and 467 south
of it, and of the H q registers 1,387 south of it. A wider channel did not
draw them in. A fence for the H trellis registers (an exclusive region over
the channel and east of the pair) failed: global placement placed the
region's bounding box, left 3,939 of its 4,572 registers outside the
region's boxes, and detailed placement stopped (``DPL-0017 cannot place
instance u_lane_h.u_tcq_i.u_traceback.tb_fixed``).

Back to back, each memory faces its own logic: the H i survivor memory
faces north (MX) onto the band under the north row, the H q memory faces
south, the V input buffer faces north onto the V trellis band and the V
gain memory faces south. A place density of 0.72 in place of 0.60 lets
logic gather by its macro instead of spreading over the whole core at
about 50% utilization. Of the 136 nets left, 53 are the block level bus
``u_lane_h.u_tcq_i.block_level16``, registered in the H gain stage south
of the pair and read by the H i trellis north of it, and most of the rest
are the other H i trellis inputs (``sample``, ``scalar_rank``,
``stage_first``, ``trellis_code_table``); they run round the pair's east
end, and the repair at global route now sees that length.

An independent review of the plan (doc/design_review.rst, rows 17 to 28)
found the split H trellis, the undercount of the first crossing check,
which treated macro ends at the core edge as open and left out the macros'
own pins (fixed), the packer buffer being taken for part of the east stack
by the trellis straps (fixed), and an open border round each macro in the
global route closure (narrowed to the pin face).

Other changes in the same commits
---------------------------------

- The rtl check compared 567 registers wrongly: synthesis merged the
  constant-address ports of small arrays such as ``block_code_table``
  (8 x 11 bits) and widened them into 2 x 44-bit words, so the bits took
  other names. ``flow/hooks/synth_canonicalize.tcl`` maps every written
  array to flip-flops before that, and the rtl check on the synthesized
  netlist then proved 8,702 of 8,704 registers equal to the RTL (the other
  two rest on 20,000 random cycles), with 0.6% fewer cells.
- The tree and scan hooks name an inserted net apart from its buffer
  (``clock_split_net``, ``scan_hold_net`` and so on).

Not run
-------

The variants were judged at placement only, with 4 to 6 threads. The first
two rows used r06's netlist and the other three the netlist with the array
names kept (0.9% less cell area); the closing run r09 rebuilds the chosen
plan from a clean checkout at 8 threads. The shared-channel plan was taken
through global route (above) and then stopped.
