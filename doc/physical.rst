Physical design
===============

``baq_chip`` is implemented flat, as one level, in IHP SG13G2 with
OpenROAD-flow-scripts. The die is square, with a ring of 84 pads, and the
core holds the nine SRAMs along its edges and the standard cells between
them. The floorplan is derived from the synthesized netlist by
``flow/floorplan.py`` and applied by the pad ring, macro and power grid
scripts in ``flow/``. The core outline was derived from the netlist of the
frozen RTL (runs r03 and r04) and has been kept since. Figures of the
present design are those of run r18 unless another run is named.

Die and core
------------

The core was sized so that the standard cells fill 53% of the free core
area at the floorplan. The free area is the area of the placement rows that
remain once the macros and their 40 um halos are cut out, and the cell area
is the one that the floorplan stage sees: the synthesized cells without the
synthesis buffers, which the floorplan removes, plus one tie cell for every
tied pin, which the floorplan inserts. ``floorplan.py`` computes both from
the netlist, the kit's Liberty and the macro LEFs, places the macros for
each candidate core side, and bisects for the side. It then rounds the core
up to whole sites (0.48 um) and rows (3.78 um).

.. list-table:: Derivation of the core (synthesis of the frozen RTL, 4 trellis states, first macro arrangement, runs r03 and r04)
   :header-rows: 1

   * - Quantity
     - Value
   * - Logic cells after synthesis, without buffers and ties
     - 52,250 cells, 788,654 um²
   * - Tied pins, one tie cell of 7.26 um² each
     - 8,578 cells, 62,256 um²
   * - Scan flops in place of the plain flops (added at the floorplan)
     - 112,319 um² more
   * - Cell area at the floorplan, A
     - 963,229 um²
   * - Free area for 53%, A / 0.53
     - 1,817,412 um²
   * - Rows taken by the macros (810,198 um²) and their halos
     - 1,253,758 um²
   * - Core side, bisected with the macros placed
     - 1,754.6 um
   * - Core, rounded to sites and rows
     - 1,754.88 x 1,757.70 um
   * - Utilization of the free area at the floorplan
     - 52.6%

The netlist of run r03 also held 53,961 buffers that the area-oriented
ABC script adds (106,217 cells in all). They are removed at the floorplan
and do not count.

The die is the larger of two figures. The pad ring needs the longest edge's
pads and fillers plus two corners and the ring's offset from the die edge
(70 um bond pad and 70 um seal ring offset). The west and east edges carry
22 pads of 80 um, and the west edge has five junctions that need a 5 um
filler:

.. math::

   2 (140 + 180) + 22 \cdot 80 + 5 \cdot 5 = 2{,}425 \text{ um}

The core needs its side plus, on each side, the ring offset, the 180 um pad
and 30 um for the core's power ring and the pad connections:

.. math::

   1{,}757.70 + 2 (140 + 180 + 30) = 2{,}457.70 \text{ um}

The die is therefore set by the core, at 2,460 um on the 5 um pad grid,
and the core lies at (352.32, 351.54) to (2,107.20, 2,109.24). In that
first arrangement the macros alone would have fit a core of 1,466 um, set
by the north row (two 702.83 um memories and a 60 um gap).

This outline was frozen with the RTL and is kept by ``floorplan.py``
(``FROZEN_CORE``, ``FROZEN_DIE``), which stops if a netlist no longer fits
it. Two changes of run r08 left room in it. The present macro arrangement
(below) takes about 102,000 um² fewer rows for halos, since the south row
and the stacked pairs stand one halo apart, and synthesis keeps the RTL
names of register arrays, which gave 0.9% less cell area at the
floorplan. The same core therefore holds the cells at 49.4%.

.. list-table:: Utilization in the frozen outline (run r18)
   :header-rows: 1

   * - Quantity
     - Value
   * - Logic cells after synthesis, without buffers and ties
     - 51,939 cells, 780,202 um²
   * - Tied pins
     - 8,578 cells, 62,256 um²
   * - Scan flops in place of the plain flops
     - 112,319 um² more
   * - Cell area at the floorplan
     - 954,776 um²
   * - Rows taken by the macros and their halos
     - 1,151,482 um²
   * - Free area
     - 1,933,071 um²
   * - Utilization of the free area at the floorplan
     - 49.4%
   * - Core for 53%, derived with the same macros
     - 1,719.36 x 1,719.90 um

A core for 53% would give a die of 2,425 um, set by the pad ring. The
macros alone now need a core of 1,643 um, set by the south row (the H input
buffer, the H gain memory and the packer buffer with their halos).

Pad ring
--------

Pads keep the pinout of the part that the chip replaces. Each edge is
listed from the corner named, and bus bits run from the most significant
bit at that corner. Instances are found by name: ``pad_<port>`` for scalar
ports, ``pad_<port>_<bit>`` for bus bits and ``pad_<supply>_<edge><n>``
for supply pads, with n counted from the same corner.

.. list-table::
   :header-rows: 1
   :widths: 10 14 60 8 8

   * - Edge
     - From
     - Pads in order
     - Pads
     - Supply junctions
   * - west
     - northwest
     - ``clk_sample``, VDD, VSS, ``h_valid``, ``h_i[7:0]``, ``h_q[7:0]``,
       IOVDD, IOVSS
     - 22
     - 5
   * - north
     - northwest
     - VDD, VSS, ``v_valid``, ``v_i[7:0]``, ``v_q[7:0]``, VDD, VSS
     - 21
     - 4
   * - east
     - northeast
     - IOVDD, IOVSS, ``clk_out``, ``out_valid``, ``out_data[15:0]``, VDD, VSS
     - 22
     - 4
   * - south
     - southwest
     - ``clk_core``, ``rst_n``, ``scan_en``, ``test_mode``, VDD, VSS, IOVDD,
       IOVSS, ``clk_ring``, ``ring_shift``, ``ring_din``, ``ring_dout``,
       ``ring_alert``, IOVDD, IOVSS, VDD, VSS, IOVDD, IOVSS
     - 19
     - 11

A supply pad that abuts another pad breaks the contact spacing rule Cnt.b
of the kit's DRC deck, so every such junction gets an I/O filler of at least
5 um. A row of six pads (input, VDD, input, VSS, IOVDD, input) abutting gave
82 Cnt.b errors in the kit's KLayout deck, and the same row with 5 um
fillers at every junction was clean (density rules not run). The spare
length of each row is spread evenly over its gaps in multiples of 5 um, so
every gap fills with the 5, 10, 20 and 50 um fillers alone. Corners are
``sg13g2_Corner``, and every pad gets a 70 um bond pad on its outer edge.
``flow/pad_ring.tcl`` places the pads at the positions that
``floorplan.py`` writes, then the corners, fillers and bond pads.

Macro placement
---------------

Every SRAM has its signal pins on the bottom edge of its LEF, on Metal2 and
Metal3, so R0 faces them south and MX north. No macro is rotated. Each is
placed with ``place_macro -exact`` on the 0.005 um manufacturing grid, fixed
(FIRM), and given a 40 um halo, which also cuts the rows under it. Macros on
an edge stand flush with the core boundary, so no sliver of rows is left
between macro and edge.

.. list-table::
   :header-rows: 1
   :widths: 26 10 8 56

   * - Instance
     - Edge
     - Orient
     - Reason
   * - ``u_lane_v.u_tcq_i.u_survivor_ram.u_macro``,
       ``u_lane_v.u_tcq_q.u_survivor_ram.u_macro``
     - north
     - R0
     - One row flush with both northern corners, pins facing the V trellis
       band below. The gap between them (349 um, at least 60) lets the
       V pad nets through, since a memory row cannot be crossed from north
       to south below Metal5.
   * - ``u_lane_h.u_tcq_i.u_survivor_ram.u_macro``
     - west
     - MX
     - Upper half of the west pair, pins facing north onto the band under
       the north row, where the H i trellis lies beside the V i trellis.
   * - ``u_lane_h.u_tcq_q.u_survivor_ram.u_macro``
     - west
     - R0
     - Lower half of the west pair, one halo below the upper memory, pins
       facing south onto the H q trellis and the H gain stage.
   * - ``u_lane_v.u_input_buffer.u_macro``
     - east
     - MX
     - Upper half of the east pair, at the height of the west pair, pins
       facing north onto the V sample capture.
   * - ``u_lane_v.u_gain_memory.u_macro``
     - east
     - R0
     - Lower half of the east pair, one halo below, pins facing south onto
       the V gain stage.
   * - ``u_lane_h.u_input_buffer.u_macro``,
       ``u_lane_h.u_gain_memory.u_macro``
     - south
     - MX
     - One row, pins facing north, starting a halo east of the ``clk_core``
       pad so that the clock enters the core at the southwest corner
       unobstructed, the second memory one halo from the first.
   * - ``u_packer.u_packer_buffer.u_macro``
     - east
     - MX
     - Southeast corner, flush with the east and south edges, pins facing
       north onto the packer and the output port. It stands 75 um from the
       H gain memory, a gap that the two halos cover.

Each stacked pair stands back to back, so that no rows lie between its
memories and each memory's logic sits on its pin side. With a shared pin
channel instead (the first arrangement), the trellis of a lane filled the rows
behind each memory, which the placer takes for near, and 266 nets crossed
the west pair, against 117 back to back (run r08, and the same in run
r18). The vertical budget of the east side fixes the bands: from the north edge down it holds the north row, the
V trellis band, the east pair, the band above the packer buffer and the
packer buffer, with two halos between each. The spare height goes 60% to
the trellis band, which the V trellis and the H i trellis share, and 40% to
the band above the packer buffer (524 and 349 um in the frozen outline).

No signal layer crosses an SRAM from north to south: the memories obstruct
Metal1 to Metal3, Metal5 runs east and west, and the narrow Metal4 gaps
between their supply straps are too close to the straps for a wire.
Global route would still count those gaps, so ``flow/hooks/route_layers.tcl``
sets the capacity of Metal2 to Metal4 over each macro to zero, except a
10 um strip along its pin face. The 31 um strip between the core and the
pads is free on Metal2 to Metal5 (the core ring is on TopMetal1 and
TopMetal2), and pad nets that face a macro run in it.

Nets across the macros
~~~~~~~~~~~~~~~~~~~~~~

The floorplan check counts, on the placed database, the nets of at most 32
pins that have pins on both sides of a macro, straight across it, and whose
way round the macro's nearer open end is more than 100 um longer. A macro
end on the core edge counts as closed. Wider nets are split by the tree and
the repair and are left out: in run r18 these are ``clk_core_in``,
``sample_clock``, ``clk_ring_in``, ``scan_en_in`` and the outputs of the H
lane's three clock gates. The count was 136 when the present arrangement
was chosen (run r08) and is the same in run r18. The check fails above it.
The figures per net below were read after the run from the databases of a
rebuild of the same commit, whose detailed route gave run r18's database
hash.

.. list-table:: Crossing nets of run r18, by macro and kind
   :header-rows: 1
   :widths: 16 40 8 12 24

   * - Macro
     - Kind
     - Nets
     - Detour (um)
     - Why it stays
   * - west pair
     - block parameters that the H gain stage registers south of the pair
       for both H components, read by the H i trellis north of it:
       ``block_level16`` (53 bits, and 13 copies behind buffers of the
       placement's repair), the component's ``sample`` (3 bits, 15 copies
       behind buffers or inverters), ``stage_first``, ``memory_write``,
       ``scalar_rank``, ``scalar_shift``, ``trellis_level16``,
       ``trellis_code_table``, two clock gate enables and one reset
     - 108
     - 114 to 1,021
     - one register feeds both components, which face their own memories
       on either side of the pair
   * - west pair
     - H sample data: ``pad_i[2]``, ``sample_i[6:3]`` and the repair copy
       of ``sample_i[7]`` (``net15522``)
     - 6
     - 1,148 to 1,236
     - the pads lie beside and above the pair, the input buffer below it
   * - west pair
     - scan chain links: ``u_lane_h.u_tcq_q.memory_read_data[2]`` into a
       scan data input north of the pair, and the head ``scan_in_0``
     - 2
     - 777 and 1,293
     - the functional loads lie on one side, only the chain crosses
   * - west pair, H input buffer
     - ``test_mode_in`` from its pad to the scan output multiplexers
     - 1
     - 790
     - a constant in functional mode
   * - east pair
     - output port: the data inputs of ``out_data[15:8]`` and
       ``out_valid`` and their reset (repair copies), and one scan link
       from ``out_data[8]``
     - 11
     - 607 to 789
     - the output registers sit by their pads beside and above the pair,
       the packer below it
   * - V q survivor
     - V q pad nets ``u_lane_v.in_q[5:0]`` into the capture registers
     - 6
     - 161 to 1,011
     - the inherited pinout puts the pads above the memory
   * - packer buffer, H gain memory
     - ``ring_alert`` and ``ring_shift`` pad nets
     - 2
     - 147 and 136
     - the pads lie below the south row

The longest detours that the check counts, 1.15 to 1.29 mm, are the H
sample data and the scan link from
``u_lane_h.u_tcq_q.memory_read_data[2]``, all within 130 um of the pair's
west end. The H i samples enter at the ``h_i`` pads on the west edge
(y = 1,150 to 1,790 um, beside the upper memory and above it) and pass
through the ``pad_i`` and ``sample_i`` registers to the ``write_i``
registers, which drive the write port of the H input buffer in the south
row. The placer sets the first two stages by the pads and the last by the
buffer's pins, straight below, since its wirelength model does not see the
pair between them: ``sample_i[3]`` runs from (434, 1,477) to (437, 690) um.
The placement's repair buffered ``sample_i[7]`` beside its driver, north of
the pair, so the crossing moved to the buffer's output (``net15522``). The
read data register of the H q survivor memory and its functional loads lie
south of the pair, and only its scan link runs north to the next register
of the chain.

The check takes the way round by the east end, at x = 1,055 um, since the
west end lies on the core edge. The router took these nets round the west
end instead, through the free strip between the core and the pads, and
added 0.1 to 0.2 mm to them:

.. list-table:: Routed length of the longest crossings (run r18, detailed route)
   :header-rows: 1

   * - Net
     - Half-perimeter of the pins (um)
     - Routed (um)
     - Detour counted by the check (um)
   * - ``u_lane_h.u_tcq_q.memory_read_data[2]``
     - 547
     - 652
     - 1,293
   * - ``u_lane_h.u_sample_capture.sample_i[3]``
     - 821
     - 959
     - 1,236
   * - ``u_lane_h.u_sample_capture.sample_i[5]``
     - 1,064
     - 1,284
     - 1,207
   * - ``net15522`` (``sample_i[7]`` behind a buffer)
     - 1,016
     - 1,239
     - 1,185

The block parameters cross near the middle of the pair and are routed
round its east end (``block_level16[39]`` reaches x = 1,074 um).

The next floorplan would stitch the scan chains so that no link crosses a
macro, which takes out three nets, and would keep the H lane's capture
registers in the rows south of the west pair, by the input buffer. Its
check would measure the way round a macro on the core edge through the
strip as well, so that the count follows the router. The block parameters
stay as long as the frozen RTL registers them once for both components.

Power grid
----------

Core supply enters through the six VDD and six VSS pads. A ring on
TopMetal1 and TopMetal2 around the core joins the pads' supply rails, and
straps cover the core down to the Metal1 rails of the rows. Signals route
on Metal2 to Metal5 only, so the two top metals carry the grid alone.

.. list-table::
   :header-rows: 1

   * - Part
     - Layer
     - Width
     - Pitch
   * - Core ring, 4 um from the core, 4 um between nets
     - TopMetal1 (vertical sides), TopMetal2 (horizontal sides)
     - 10 um
     - one pair
   * - Straps, vertical
     - TopMetal1
     - 2.2 um
     - 75.6 um per net, VDD and VSS 37.8 um apart
   * - Straps, horizontal
     - TopMetal2
     - 2.2 um
     - 75.6 um per net
   * - Rails
     - Metal1
     - 0.44 um
     - every row
   * - SRAM stripes, horizontal over each macro
     - Metal5
     - 2.0 um
     - 10 um per pair, 3 um between nets

TopMetal1 straps reach Metal1 through via stacks. The SRAMs block Metal1 to
Metal4 and take their supply on upright Metal4 pins (``VDD!``,
``VDDARRAY!``, ``VSS!``) across their width. A macro grid puts Metal5
stripes across each macro, with vias down to those pins and up to the
TopMetal1 straps that pass over it. ``VDD!`` and ``VDDARRAY!`` both join
VDD.

The trellis arrays switch hardest and lie along the north and the west, so
the grid carries a second pair of straps a quarter pitch from each regular
pair there. TopMetal2 gets them across the band between the top of the
west and east stacks and the bottom of the north row, and TopMetal1 from
the west edge to halfway between the west and east stacks. Both regions
are found from the placed macros. After placement in run r18 the arrays
lay inside them: the V add-compare-select registers between y = 1,593 and
1,892 um, in a band from 1,369 to 1,972 um, and the H add-compare-select
and branch metric registers west of x = 1,094 um, against a limit of
1,371 um (tenth to ninetieth percentile of their positions).

Drop at the virus power
~~~~~~~~~~~~~~~~~~~~~~~

Signoff's power check on ``test=virus`` at the typical corner put 74.9 mW
on the core's VDD net in run r10 (62.4 mA at 1.2 V), of 132.6 mW in all
in runs r11, r13 and r18. The six VDD pads share it
at about 10.4 mA each, and the largest current in any segment of the grid
is 14.3 mA, at a pad's connection to the ring. Inside the core, the current
spreads over 23 regular TopMetal1 straps per net (2.7 mA each on average)
and through their via stacks down to the Metal1 rails of the 465 rows, so a
via stack carries a few microamperes. The budget from pad to rail is 1.6% of
1.2 V, 19.2 mV, at the virus power, and 24 mV at 1.25 times it.

.. list-table:: Static drop, runs r13 and r18 (signoff's solution, the same figures to 0.01 mV, 1.25 times by linear scaling)
   :header-rows: 1

   * - Region
     - VDD
     - VSS
     - VDD at 1.25 x
     - VSS at 1.25 x
   * - whole die
     - 8.03 mV (0.67%)
     - 7.52 mV (0.63%)
     - 10.03 mV (0.84%)
     - 9.40 mV (0.78%)
   * - V trellis band under the north row (y 1,369 to 1,972 um)
     - 8.03 mV
     - 6.96 mV
     - 10.03 mV
     - 8.70 mV
   * - H trellis region (x 1,055 to 1,371 um, y 1,055 to 1,369 um)
     - 7.54 mV
     - 6.48 mV
     - 9.43 mV
     - 8.10 mV
   * - densest clock buffers (43 in 100 um at x 1,200, y 1,150 um)
     - 7.45 mV
     - 6.40 mV
     - 9.31 mV
     - 8.00 mV

.. image:: images/ir_VDD.png
   :alt: static VDD voltage over the die, run r18

The worst VDD node lies at (1,633, 1,384) um and the worst VSS node at
(1,641, 1,342) um, beside the northwest corner of the V input buffer: the
middle of the die, where the current of the trellis band and of the packer
meets, farthest from the pads on every edge. Signoff's report of run r13
names the nearest instance to the VDD node, a sixth-level buffer of the core tree
(``clkbuf_6_59__f_clk_core_in_regs`` at (1,641, 1,384) um). It is a single
buffer, not a cluster, and the densest cluster of clock buffers reads
0.6 mV less. Neither node sits at a strap's end (the doubled TopMetal1
straps end at x = 1,371 um). The drop is 42% of the budget, so the grid
and the tree were left as they are. Run r10 and run r11 gave the same
figures to 0.01 mV (the ECO rounds change a few hundred cells). The maps
are drawn by ``make ir-maps`` (``scripts/ir_map.py``) from signoff's node
voltages, and the figures above are its summary. The H q trellis, south of
the west pair, lies outside the regions that the script reports and inside
the die figure.

``check_power_grid`` runs on VDD and VSS after the grid is built
(without standard cells) and again on the placed design. Both report every
shape connected.

Clock plan
----------

``clk_core`` enters at the southwest corner, and most of its sinks are in
the trellis arrays along the north and the west. The tree is built with
clusters of at most 8 sinks (``CTS_CLUSTER_SIZE``), since the kit's fanout
limit of 8 applies to clock nets too, and with root buffers 200 um apart
(``CTS_BUF_DISTANCE``). The targets are an insertion delay of at most
3.5 ns from the pad and a skew of at most 0.6 ns in both modes.
``clk_sample`` enters at the northwest corner and reaches the capture
registers and the output registers as one tree behind its clock
multiplexer. The tree step and its hooks (``flow/hooks/pre_cts.tcl``,
``post_cts.tcl`` and ``balance_clocks.tcl``) do the following, in order:

1. Before the tree, the scan enable's net (about 7,800 scan flop pins) is
   buffered, since the functional SDC holds ``scan_en`` at 0 and the
   placement repair left it unbuffered.
2. After the tree, the SDC is read again against the built tree, and three
   delay cells go between the forwarding inverter and the ``clk_out`` pad
   (the recorder window, see the output window check).
3. The trunk: the nets of the first buffer levels from the ``clk_core``
   pad that carry only buffers get a double-width, double-spacing rule
   (``clock_trunk``), 19 nets with 8,730 um of half-perimeter in run r18.
4. Fanout: loads past 8 on a tree buffer's net move, 8 at a time, onto a
   buffer of the same type (32 buffers in run r18).
5. Shift balance at the clock multiplexers: in ``shift`` each multiplexer
   passes ``clk_core`` to the sample or ring registers, and the tree
   builder had hung its test input on a leaf, 0.5 ns late. The test input
   moves to an earlier net of the same branch, through a buffer, and delay
   cells bring it to the arrival at which the other clock's registers land
   in the middle of the ``clk_core`` window. The sample tree is deeper than
   the core tree (its registers come 1.87 ns after the multiplexer input in
   run r18, 2.24 ns in run r06), so the sample multiplexer's input is taken
   at the root of the core tree without delay cells (``net17851``, ahead of
   ``clkbuf_0_clk_core_in``, in run r18), and the ``clk_core`` window then ends
   at the latest shift-mode register of the other clocks instead of the
   latest core register (3.497 ns in run r18, a window of 3.147 to
   3.497 ns with 68 delay cells, as in runs r09 and r11).
6. Branch balance: tree nodes whose registers all arrive before the window
   get delay cells at their input, parents first, within a window of
   0.35 ns for ``clk_core`` and 0.3 ns for ``clk_sample``.
7. Setup and hold repair at both corners with the functional SDC, then
   legalisation.

The project's clock check (``make clock-tree``) gave, on run r06's tree
database with placement estimates, insertion 3.412 ns and skew 0.474 ns in
``func`` and 3.412 ns and 0.511 ns in ``shift``. It was not run on a later
tree database. The figures on the routed database are in the run table.

Scan shift mode
---------------

The flow repairs one set of constraints at a time, so the shift mode gets
sessions of its own after the tree step (``flow/repair_mode.tcl``, run by
the ``cts`` target): shift-mode hold repair, then functional setup and hold
repair again, then a shift-mode report. Hold misses at the scan data inputs
(``SCD``), which only shift reads, are mended by delay cells on the input
pin's own branch, so that no functional path is slowed; the chain heads at
the scan-in pads need about 3 ns, since the tester drives them at the pin
with 0 ns of hold against a clock that reaches the flops 3.4 ns later. In
``func``, ``scan_en`` at 0 makes ``SCD`` unused, but the cells' ``SCD``
checks carry no condition, so ``constraints/func.sdc`` bounds the paths to
``SCD`` by the shift period instead of the functional one (its comment
gives the reason and the proof).

.. list-table:: Repair after the tree (placement estimates, run r18)
   :header-rows: 1

   * - Session
     - Before
     - After
   * - ``shift``, hold (194 delay cells at scan inputs, then repair)
     - -2.626 ns, 171 endpoints (-1.304 ns, 110, after the delay cells)
     - +0.073 ns
   * - ``func``, setup and hold
     - +0.092 ns setup, +0.093 ns hold
     - +0.077 ns setup, +0.101 ns hold
   * - ``shift``, report only
     - +0.073 ns hold, +1.556 ns setup
     -

Placement
---------

Global and detailed placement run at a target density of 0.72, timing- and
routability-driven, with both corners loaded. The table gives the state of
run r18's placed chip at the slow corner with ideal clocks and placement
parasitics, before any setup or hold repair, as ``make report-place``
reports it. The report was made after the run, on the placed database of a
rebuild of the same commit whose detailed route gave run r18's database
hash.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Utilization of the core (cells and macros), after placement
     - 58%
   * - Setup WNS, ``clk_core``
     - +1.00 ns (V gain memory read data into ``u_range_gain.stored``)
   * - Setup WNS, ``clk_sample``
     - +1.72 ns (``h_valid`` into its capture register)
   * - Setup WNS, ``clk_ring``
     - +15.75 ns
   * - Setup WNS and TNS, ``clk_out``
     - -5.26 ns and -81.3 ns over the recorder outputs
   * - Global route overflow, with the route-time layer adjustments
     - 0 on every layer, 12.6% of the capacity used (Metal2 34.0%)
   * - ``check_power_grid``, VDD and VSS
     - every shape connected

The ``clk_out`` figure is the output pad's delay into the 10 pF board load.
With ideal clocks it counts on the data side only, while the recorder sees
it on the clock side as well, because ``clk_out`` leaves through the same
pad cell. Those paths are judged once the ``clk_sample`` tree and the
forwarding path are built. Hold before repair was last reported in run r02
(-0.62 ns at slow and -0.26 ns at fast, at SRAM data and address pins), and
is repaired after the clock tree at both corners.

.. image:: images/baq_chip_placed.png
   :alt: placed chip of run r18

The picture shows run r18's placed chip with the TopMetal grid and the
Metal5 stripes over the SRAMs (cells in grey). It is drawn by
``flow/layout_image.py`` from ``3_place.odb`` with the layers of ``make
images``, 900 pixels wide. The logic gathers in the band under the north
row, where the V trellis and the H i trellis face their memories, and south
of the west pair, where the H q trellis and the H gain stage face theirs.

Routing, ECO and GDS
--------------------

Global route runs on Metal2 to Metal5 with layer adjustments of 0.65 on
Metal2, 0.5 on Metal3 and 0.15 above (``flow/hooks/pre_global_route.tcl``).
Before it, an antenna diode goes beside each SRAM input and each gate that
an SRAM output drives (470 in runs r06 and r18), since the SRAMs' abstracts carry
no antenna values. After it, the stock repair and antenna repair with a
ratio margin of 30 run. Detailed routing follows with fill cells only (no
decap, which breaks M1.b).

The ECO stage (``make eco``) starts from the routed and filled database
and routes only what it changes, in three rounds:

1. ``flow/eco_route.tcl`` extracts the routed chip's parasitics in a
   session of its own and writes no database. ``extract_parasitics``
   rewrites each net's wire as one path, and the detailed router then
   refuses that path at the off-grid SRAM and pad pins (DRT-1010), so no
   database may be written after an extraction in the same session. The
   kit's extraction rules hold one nominal model, and signoff times the
   slow corner with maximum RC and the fast one with minimum RC, which its
   corners check notes as the nominal capacitance times 1.12 and 0.88.
   Each extraction is therefore written three times: at nominal, and with
   the capacitance scaled by 1.12 (``ECO_RC_MAX``, read on the slow
   corner) and by 0.88 (``ECO_RC_MIN``, on the fast corner).
2. ``flow/eco.tcl``, functional mode. It stops if a net carries an
   instance's name, which the SPEF reader would misread (the tree and scan
   hooks name their nets, so nothing is renamed here). On the extracted
   parasitics, each delay cell of the tree stage's hold repair on a path
   that misses setup by less than its 0.1 ns margin takes the smallest
   delay cell that leaves 0.1 ns of hold at its output pin at every
   corner; only the master changes, so the cell is timed on the routed
   wires. With the nets that it changes estimated from an incremental
   global route, it then repairs slew and capacitance 20% inside their
   limits, setup with 0.1 ns of margin and hold. A resized cell's nets are
   timed on their global-route estimate, which can read far shorter than
   the routed wire, so after each setup repair the extracted parasitics
   are read again (they keep every net that kept its name) and the repair
   goes on while setup misses half its margin, for up to four rounds. It
   legalises with the unchanged cells locked, writes the functional setup
   slack at the data pins of the sample port registers and of every
   register with less than 0.3 ns of functional hold for the second round,
   and writes its database before extracting for that round.
3. ``flow/eco_shift.tcl``, shift mode, with the typical corner loaded
   beside slow and fast: a ``sg13g2_buf_16`` for the slow clock pins of
   each clock net whose clock pins see more than 0.22 ns of slew at slow
   or 0.135 ns at typical (signoff's limit is 150 ps at typical), at the
   pin when only one is slow, else at the slow standard-cell pin nearest
   their centre; the net's other loads keep their driver, and with it
   their arrival (up to commit 8c140e5 the buffer took every load of the
   net, beside the loads' centre, and clocked the H lane's trellis and
   block clock gates one buffer later: run r16's skew of 0.643 ns); then, at
   the test input of each clock multiplexer, the delay cell, of four
   tried in turn, that brings the middle of the registers that take
   ``clk_core`` through it in shift nearest the middle of the ``clk_core``
   registers' spread, round by round while that gains 0.01 ns or more and
   leaves the other shift hold above 0.03 ns. The registers below the new
   clock buffers and below a tapped multiplexer now take their clock
   later, and the new clock nets have no wire yet, so their clock reads
   early and their hold better than it will be once routed (run r14 missed
   hold by 0.0007 ns behind such a buffer); and the sample ports, which the
   tester drives right after the clock, lose shift hold to the tap. So the
   data pins of those registers and of the port registers get delay cells
   on their own branch where their shift hold is under 0.13 ns, each
   counted at its delay at slow against the functional setup slack that
   the first round wrote there, less 0.1 ns. Then delay cells go at scan
   data inputs with less than 0.13 ns of hold, a little wider than the
   flow's 0.1 ns since their nets are not yet routed. The wires of every net that
   either round changed, and of the trunk nets with their non-default
   rule, are destroyed, global route finishes incrementally, and one
   detailed route, the antenna repair and the fill cells follow (the
   router keeps a net's old wires, and left trunk nets open at the
   repair's diodes in run r09; keeping the trunk's wires left them partly
   unrouted in a test on run r15's database). The database is written
   before extraction.
4. ``flow/eco_hold.tcl``, shift mode at the three corners, on the
   extraction of the second round's routed database: each endpoint with
   less than 0.05 ns of hold (``ECO_FINAL_HOLD_MARGIN``) gets a
   ``sg13g2_dlygate4sd1_1`` at its pin, a scan data input freely, a
   register or SRAM data pin while the functional setup that the first
   round wrote there, less 0.1 ns and less what the second round's cells
   spent there, covers the cell's delay at slow. In the core domain shift
   and functional hold are the same paths on the same clock tree. Only
   the nets whose pins changed, and the trunk nets, are routed again,
   with the same detailed route, antenna repair and fill as the second
   round. The trunk nets are routed again even when the round adds no
   cell (274 nets in runs r17 and r18). In run r15 the
   second round's clock buffer, whose net has no wire while that round
   times it, took the clock of 16 registers about 0.15 ns later once
   routed, and their scan inputs missed hold by up to 0.027 ns.

Before run r12 the ECO timed the nominal extraction, with no slew or
capacitance margin and no typical corner: run r10 (and r11, which repeats
it exactly) then read +0.314 ns where signoff found -0.206 ns, and ended
with 1 slew, 5 capacitance and 2 typical clock-pin slew misses. With the
ECO of commit 79986b4, run r13 passes the electrical and clock checks and
hold in every mode and corner, and setup misses by -0.126 ns at two
endpoints. With the three rounds of commit 8c140e5, run r16 passes every
timing item of signoff (setup +0.382 ns, hold +0.019 ns), and the
project's skew limit fails at 0.643 ns (the runs' records give the
causes). With the shift round's clock buffers at the slow clock pins
alone (commit 9c8cab8), run r18, the closing run from a clean checkout,
passes every timing item (setup +0.369 ns, hold +0.076 ns) and the skew
limit (0.552 ns).

On run r07's database the two rounds routed 510 of about 69,700 nets with
0 violations, and the routed chip read -0.309 ns against the first round's
estimate of +0.069 ns, where r06's full re-route had read -1.17 ns.

``make gds`` then streams the GDS and adds the kit's seal ring. The kit's
filler fills only TopMetal1 and TopMetal2 (``-rd no_activ -rd no_metal``).
``flow/fill_metal.py`` fills Metal1 to Metal5 with squares of 1 to 5 um on
the fill datatype, 0.45 um apart, kept out of the seal ring, the pads and
bond pads, and the outlines of cells and SRAMs on their own layers. It
keeps 1.0 um from drawn Metal1, 0.6 um from Metal2 and Metal3 and 1.5 um
from Metal4 and Metal5 (Metal2 cannot keep more and still reach 35%). The
rule values are those of the kit's layout rules (SG13G2 Open Source Layout
Rules, sections 5.16 to 5.18). ``flow/fill_front_end.py`` fills Activ and
GatPoly (41.8% and 19.5% in run r18, 42.3% and 19.8% in run r06). The signed-off parasitics come from the routed
database, without the fill.

Flow
----

``make -f flow/flow.mk`` runs the stages into ``build/flow``, where the
flow keeps each stage's database. A stage is redone only when its inputs
change: the RTL and constraints for synthesis, the netlist and the
floorplan scripts for the floorplan, and the settings of each stage, which
are printed from the flow into ``build/flow/settings`` and rewritten only
when a value changes.

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``synth``
     - ``1_synth.odb``, and ``synth_counts.txt`` with the cell counts
   * - ``floorplan``
     - ``2_floorplan.odb``, with pads, macros and the power grid
   * - ``place``
     - ``3_place.odb`` after global and detailed placement
   * - ``report-place``
     - setup by clock at the slow corner, supply connections and a global
       route for congestion, in ``place_timing.rpt``
   * - ``images``
     - pictures of the floorplan and the placement in ``build/flow/images``
   * - ``check-floorplan``
     - the floorplan check on the placed database
   * - ``check-floorplan-bad``
     - the same check on ``tests/cases/floorplan_bad_layout.json``, which
       must fail
   * - ``cts``
     - ``4_cts.odb``: the tree, then shift-mode hold, functional repair and
       a shift-mode report in sessions of their own (``4_2`` to ``4_5``)
   * - ``grt``, ``route``
     - ``5_1_grt.odb`` and the routed, filled ``5_3_fillcell.odb``
   * - ``eco``
     - ``5_4_eco.odb``, ``5_5_eco_shift.odb`` and ``5_6_eco_hold.odb``,
       which becomes ``5_route.odb``
   * - ``final``, ``gds``
     - ``6_final.odb`` with its SPEF, and the sealed and filled
       ``6_final.gds``
   * - ``route-image``
     - the routed picture in ``build/flow/images/baq_chip_routed.png``
   * - ``scan-check``, ``scan-check-final``
     - the scan shift simulation on the placed and on the final netlist

``flow/check_floorplan.py`` holds the placed design and the flow's settings
to this floorplan. It fails when the utilization at the floorplan is more than
one point off 53% (the derivation reproduces the row area and the tie
cells exactly, so the point covers buffers that the floorplan keeps and a
netlist that changed since), when a macro is not on its planned edge, has
an orientation other than R0, MX, MY or R180 or other than planned, a halo
below 40 um, another macro or a standard cell inside its halo, or lies off
the manufacturing grid, when a pad is not on its edge or not in order, a
supply junction has no filler, or when the signal layers reach outside
Metal1 to Metal5 or stop below Metal5, or the halo setting is below 40 um. Where the macros
alone set the core, utilization may fall below 53%, and only an excess
fails.
