Design review
=============

The plan was reviewed before design work against the requirements alone.
Each finding below is a case that failed on the plan as first written, the
fix taken into the plan and the specification, and the test or run that
covers it. Bench runs are named by their ``+test=`` argument and are
described in the verification manual. A second reading of the plan later
added three cases, listed after the first thirteen. Rows 17 to 28 come from
an independent reading of the second floorplan (commit 412035a, run r08)
against the requirements and the data flow, before the closing run.

Severity is critical where a requirement could not be met as planned and
major where it would be met only by chance or with rework.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - One lane's four SRAMs are 2,362 um long with halos, longer than a
       core edge of about 1.7 mm, and a row of SRAMs cannot be crossed from
       north to south below Metal5.
     - critical
     - Survivor memories alone on the north (V) and west (H) edges, input
       buffers and gain memories on the east and south edges, a gap in the
       north row for the V pad nets, no rotation.
     - CI floorplan check (macro edges, orientation, halos) and the placed
       layout picture
   * - 2
     - A 10-block line, then a 20-block line: entries 10 to 19 of the gain
       memory hold power-up contents, and the gains depend on them for good.
     - critical
     - A valid bit in every gain memory word, cleared by a sweep after the
       chip reset; an invalid word takes the block's own power.
     - ``edges`` (second line longer than the first), rerun from random
       memory contents by gate-level simulation
   * - 3
     - Status captured from live counters on a ``clk_ring`` edge; a core
       soft reset that lost the configuration toggle history; a core copy
       of a shadow that a new load was changing.
     - critical
     - Status through a request and acknowledge handshake into holding
       registers; the core copies the shadow a fixed delay after the
       synchronized toggle and again whenever it leaves reset.
     - sign-off crossings check, ``ring`` (loads during traffic),
       ``resets`` (configuration after each soft reset)
   * - 4
     - In a weak block a full-scale target gives squared errors up to
       12,769. A few such samples in a row spread the path metrics past
       2^13, and the 14-bit modulo comparison keeps the worst path.
     - major
     - Every branch metric saturates at 2,047 in the specification, the
       model and the RTL.
     - ``edges`` (full-scale target of six samples in a weak block)
   * - 5
     - With blocks back to back, traceback of a block must read its first
       word before the block two later overwrites it, leaving no start-up
       time.
     - major
     - The write direction of each survivor memory half alternates, so
       traceback reads stay ahead of the writes.
     - ``capacity`` (every code compared at the core's rate)
   * - 6
     - A record published whole moved the packer write pointer by 26
       words, several Gray bits at once.
     - major
     - 16 record slots of 32 words with Gray slot counters that step by one.
     - ``capacity``, ``workload``
   * - 7
     - With fixed 3-bit codes every path costs the same rate, so lambda
       could only raise the distortion.
     - major
     - Variable-length codes from a ring-loaded table, the path's code
       length kept in each state unit, fixed 3-bit codes above 384 bits.
     - ``edges`` (two values of lambda), ``workload`` (entropy table)
   * - 8
     - A trellis-to-scalar change between lines at the shortest gap mixed
       modes within a block and put two records of one lane in assembly.
     - major
     - A configuration copy per block carried down the pipeline, and scalar
       mode with the trellis latency.
     - ``scalar`` (mode change between lines at a one-cycle gap)
   * - 9
     - A sample soft reset during a payload write left the output port
       sending stale words; a core soft reset mid-line put block 41's power
       into word 0.
     - major
     - A reset of either domain resets the stream logic of both, input
       restarts at a line start and output at a record.
     - ``resets`` (each reset alone in mid-line and mid-record, a line
       start in the first cycle after each reset)
   * - 10
     - 129-sample lines with one-cycle gaps doubled the blocks and
       overflowed the input buffer; one-sample lines overwrote a held block
       power.
     - major
     - Block metadata queue, whole blocks dropped and counted, sustained
       limits stated in the specification.
     - ``edges`` (short lines at and beyond the limit, drop counter read
       back)
   * - 11
     - A short input clock tree and a separate branch to the output
       registers put port registers 0.8 to 1.2 ns apart.
     - major
     - One balanced ``clk_sample`` tree to every port register.
     - sign-off timing, port skew after clock tree synthesis: passed in run
       r06 (0.182 ns at slow against 0.5 ns)
   * - 12
     - SRAM address and data hold of up to 0.98 ns at the slow corner
       failed by about 0.55 ns on some 390 pins.
     - major
     - Hold repaired at the slow and fast corners, every read output
       registered beside its macro.
     - sign-off timing, hold at both corners: passed in both modes at every
       corner in run r06
   * - 13
     - In shift mode the sample and ring flops hang from ``clk_core`` on
       short trees, about 1.3 ns ahead of the core tree.
     - major
     - Delay on the clock multiplexers' test inputs sized from the built
       trees, insertion and skew measured in both modes. As built, the
       sample tree proved deeper than the core tree, so its multiplexer
       input is taken at the pad and the core tree's window ends at the
       latest shift-mode sample register (physical design manual, clock
       plan).
     - clock insertion and skew script in both modes: passed in run r06
       (skew 0.491 ns in ``func``, 0.561 ns in ``shift``, insertion
       3.228 ns) and in the closing run r18 (0.535 and 0.552 ns, 3.117 ns)
   * - 14
     - A block sent in fixed 3-bit codes names a level among the eight that
       its trellis state allows, so it cannot be decoded without the start
       state, and forcing state 0 by a penalty breaks the modulo bound.
     - major
     - All path metrics start equal in every block, and the start state of
       each component found by traceback is sent in the header.
     - model self-check that decodes every record from its header start
       state, ``workload`` and ``virus`` records compared with the model
   * - 15
     - After a dropped input block, block indices counted in the core
       shifted by one, or the valid mark passed a word that was never
       written.
     - major
     - Line number and block index travel in the block metadata, and the
       valid bit of each word replaces a high-water mark.
     - ``edges`` (overload with drops, then records compared)
   * - 16
     - A sample soft reset cleared the high-water mark, so every settled
       average was overwritten, and the block at the mark never averaged.
     - major
     - Valid bits are cleared only by the chip reset, and a block averages
       whenever its word is valid.
     - ``resets`` (soft reset between lines after the averages settled)
   * - 17
     - With the H survivor memories facing a shared 60 um channel, the
       placer put the H trellis in the rows behind each memory (H i
       registers north of the pair, H q south of it), and 266 nets crossed
       the pair.
     - critical
     - The pair stands back to back, H i facing north and H q south, and
       the place density is 0.72, so that each memory's logic gathers on
       its pin side.
     - floorplan check (crossing count), run r08: 117 nets at the pair
       against 266; closing run r09
   * - 18
     - The V input buffer and gain memory stack split the V sample capture,
       block statistics and range gain across it (38 long crossings).
     - major
     - The input buffer faces north onto the V trellis band, the gain
       memory south.
     - floorplan check, run r08: 11 nets at the stack
   * - 19
     - The first crossing check treated macro ends at the core edge as open
       and left out the macros' own pins, so it counted 317 nets where 372
       crossed.
     - major
     - Closed ends and macro pins are counted.
     - floorplan check and its bad layout, run r08
   * - 20
     - The trellis straps took any macro flush with the east edge for the
       east stack, so the corner packer buffer cut the doubled TopMetal1
       straps short.
     - major
     - Only macros above the south edge count.
     - IR drop in signoff and the project's IR margin check, run r09
   * - 21
     - The global route closure over the SRAMs left a 10 um border open on
       every face, along which guides could still cross a macro.
     - major
     - Only the pin face keeps its strip.
     - worst-path comparison of global route with the routed chip
       (``make path-compare``), run r09
   * - 22
     - The clk_core trunk reaches the sinks north of the west pair only
       round its east end or through the strip between core and pads.
     - major
     - The tree builder's route is kept; insertion and skew are measured in
       both modes.
     - clock insertion and skew script, run r09
   * - 23
     - The clk_sample pad faces the back of the V i survivor memory, and
       the H sample capture registers lie south of the west pair.
     - minor
     - No change; the net enters through the strip between core and pads.
     - signoff port skew and slack in both modes, run r09
   * - 24
     - Most V pad nets face the north survivor memories rather than the
       gap between them, and H pad nets face the west pair, so they run in
       the 31 um strip between the core and the pads (free on Metal2 to
       Metal5). The plan's statement that H pad nets cross the pair on
       Metal5, which runs east and west, was wrong.
     - major
     - The strip is a routing resource in the physical design manual, and
       the statement is corrected there.
     - signoff input port budgets at the slow corner, run r09
   * - 25
     - The south edge is a row of SRAMs from x 430 um to the southeast
       corner, so ``scan_en``, ``test_mode`` and the ring pads face macros
       and the configuration ring sits north of them, not beside its pads.
     - minor
     - Accepted: the ring runs at 25 MHz and ``scan_en`` is buffered by the
       repair. The 75 um gap between the H gain memory and the packer
       buffer stays free of blockages.
     - signoff slack in both modes and the scan shift check, run r09
   * - 26
     - Output pads ``out_data[12:6]``, ``out_data[15:13]``, ``out_valid``
       and ``clk_out`` face the V east stack, so their nets differ in length
       by up to about 1.2 mm, against a window of -0.5 to 4.0 ns to
       ``clk_out``.
     - major
     - The output window is measured at every corner on the routed chip.
     - output window script, run r09
   * - 27
     - The plan's revision called the corner packer buffer "flush with the
       east edge, as first planned", where the first plan put logic between
       it and the pads.
     - minor
     - The physical design manual describes the corner placement.
     - document review only
   * - 28
     - The global placer's regions did not hold a fence for the H trellis
       (3,939 of 4,572 registers left outside it, then ``DPL-0017``).
     - minor
     - No fences are used.
     - run r08

Review of the first ECO
-----------------------

The first ECO (input clipping status, release 1.2) was read before it was
made, against the requirements, the interface manual and the released RTL.
Cases of ordinary operation, resets and clears, scan and the sign-off
set-up were worked through it. The logic held in every case tried, and the
four faults below were taken into the ECO before it was built.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - With the gain loop working a lane clips about every 70 us at 4-sigma
       loading, against 6.4 us for a read and clear, so a clip bit in the
       alert would keep ``ring_alert`` high through nearly every echo window
       and hide drops.
     - major
     - ``ring_alert`` stays the OR of the five error bits. The clip bits are
       flags read on the ring, not a rate.
     - bench case ``+test=clip`` on the patched RTL: both lanes clip with no
       drop and ``ring_alert`` stays low, then a forced drop raises it
   * - E2
     - The sample capture leaves hold the latest shift arrival (3.117 ns,
       skew 0.552 ns against 0.6 ns) and the worst clock-pin slew (143.4 ps
       against 150 ps). A leaf with eight loads breaks the kit's fanout limit
       with a ninth, and the nearest leaf can be a gated one that opens once
       in four blocks, which would lose clips.
     - major
     - Each new clock sink joins a leaf chosen by rule: ungated, at most
       seven loads, clock-pin slew under 135 ps at typical with the new
       load, arrival inside the window of both modes. Where none qualifies,
       a leaf buffer is added as the release's shift round adds one.
     - ``make clock-tree`` in both modes and signoff's timing on the routed
       ECO database, and the bench's clip case on the ECO netlist
   * - E3
     - A configuration must include the locked limits file of its own
       name, and the release's pending row does not cover a new name, so
       the ECO would read SIGNOFF FAIL on the lock and the tool item.
     - major
     - ``signoff/baq_chip_eco1.limits.toml`` holds the release's limits
       under the ECO's name. The ECO's own goals (cells added, moved and
       removed) stay in its configuration, and ``signoff/pending`` gets the
       tool row under the new name.
     - the ECO's ``signoff run`` with the lock item passing
   * - E4
     - The new snapshot and hold flops sit beside the sample handshake
       synchronizers, whose first stage the release's stitcher puts right
       before the second. A new flop after its nearest chain flop can land
       between them, and eight new flops in one chain break the balance of
       one flop.
     - major
     - New flops go only after a flop that is no synchronizer's first stage,
       spread over the shortest chains, with shift hold mended at their
       scan inputs.
     - signoff's crossings check and ``make scan-check-final`` on the ECO
       netlist

What was run against rows E1 to E4 (runs r20, r21 and r25; the ECO
database of run r25, commit 705c273, unless named):

- E1: the clip case passed on the patched RTL (run r20, ``signoff run
  --only lock,design,bench,coverage,mutants`` on the patched tree) and on
  the ECO's final netlist (``make eco-gates``, runs r21 and r25); it fails
  on the release's netlist at the ring read-back (``make eco-gates-bad``).
  The full signoff run of r25 ran the patched bench (bench, coverage,
  mutants and gate simulation items).
- E2: every new clock sink went to a leaf that the rule chose (run r25's
  record lists the leaves, the loads before and the arrivals in both
  modes). ``make clock-tree`` passed in both modes (skew 0.582 ns in shift,
  insertion 3.118 ns), and signoff's slack, clocks and electrical items
  passed on r25. The rule's slew is read at 10 ps resolution and is not
  predicted after the new load, and the leaf-buffer fallback is not
  written (no leaf needed one; the script stops instead). Electrical
  misses on data nets met on the way: a ninth load on ``net16412`` (run
  r21, mended in c164ca5) and 338 fF on ``sample_i[5]`` (run r23, mended in
  705c273).
  The ECO's skew (0.582 ns in shift, 0.551 ns in ``func``, against the
  release's 0.552 and 0.535 ns) was traced by ``make eco1-clock-arrivals``
  on run r26's release and ECO databases (record r26): no new flop sets
  either end. The earliest register (``path_metric[54]`` of lane H's ACS
  array) comes 29 ps earlier because the ECO routes all 274 trunk nets
  again, which cut two trunk stages' delay (``clkbuf_0_clk_core_in`` by
  17.7 ps, ``clkbuf_leaf_2_clk_core_in`` by 11.2 ps); the latest shift
  register moved 1 ps, and the leaf that took three new loads 16 ps later,
  still 42 ps before the latest. A weakness stands: the trunk's second
  route is not held to the release's arrivals, so an ECO can move the skew
  by tens of picoseconds, and 18 ps of the 0.6 ns limit are left in shift.
  The revision (run r27, rows R1 to R4) takes the same six nets by the
  revised rule and keeps the trunk but for 11 clock nets beside the new
  cells: skew 0.552 ns in shift and 0.538 ns in ``func`` (release 0.552
  and 0.535 ns), insertion 3.118 and 3.103 ns; 152 release registers still
  move by more than 5 ps (target missed, listed in run r27's record), and
  the worst clock-pin slew rose from 143.4 to 147.1 ps. The third attempt
  (run r28, release 1.3) holds the restored wires to the kit's spacing
  against the new cells' drawn shapes and keeps 7 clock nets: skew and
  insertion as r27, 114 registers off the chosen nets move by 5.8 to
  6.3 ps, through coupling to new data wires laid beside unchanged clock
  wires (traced in its record). The rule's slew is
  now read at the timer's resolution with the new loads connected, and a
  fallback is written (row R2), which could not pass on this tree.
- E3: the lock item passed on the patched tree in run r20 and in the full
  signoff run of r25. The pending row ``baq_chip_eco1:routing:top_layer``
  was honoured (item OPEN).
- E4: signoff's crossings item passed (every synchronizer scheme) and
  ``make eco1-scan-check-final`` passed on the ECO's final netlist (chains
  of 1,936/1,936/1,937/1,937 flops, 0 mismatches), runs r21 and r25.

Review of the revision of the first ECO
---------------------------------------

The revision of the first ECO (release 1.3), which holds the clock tree as
released, was read before it was made, against the requirements, the
plan's ECO sections and the records of release 1.2's ECO runs. The routing,
the leaf choice, the fallback and the frozen item's figures were worked
through it. Four faults were found and taken into the revision before it
was built.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - In release 1.2's first edit, which routed only its changed nets, the
       antenna repair gave diodes to clock-trunk nets that the edit had not
       changed, and the next round stopped on ``DRT-0206`` at them; the
       router's repair passes also rip up old wires that share a violation
       with new ones. A stage that stops on any touched unchanged net would
       stop on its first run.
     - critical
     - The outcome is judged (register clock arrivals within 5 ps). After
       each router pass and antenna round every net's wires, vias and pins
       are compared with the round's start (``eco/wire_diff.py``); an
       unchanged net that differs, or that takes a diode, is routed again
       whole and listed with the reason.
     - the revision's record (touched nets and reasons) and
       ``make eco1-clock-arrivals``
   * - R2
     - A buffer on the leaf driver's net is a ninth load on a net rejected
       for eight; moving existing pins onto it delays release registers by
       a stage; a sink one stage after a late sample leaf lands near
       3.29 ns in shift, a skew of about 0.69 ns.
     - major
     - The fallback is a copy of the leaf's driver fed from the driver's
       input net (at most seven loads there), placed at the sink, with no
       existing pin moved; the sibling leaves' registers may move by no
       more than 5 ps; each such buffer raises the bound on cells added by
       one.
     - one trial with the rule's bounds tightened (``make eco1-leaf-trial``),
       recorded with the buffers' arrivals
   * - R3
     - Release 1.2's leaf table took a net's arrivals from its own clock
       pins only, and two nets that it chose were level-5 branch nets; the
       registers below such a net move by the new load's delay unseen
       (16.1 ps for three loads on one leaf in run r26).
     - major
     - A leaf is a net whose every load is a register clock pin (else the
       registers below it are expanded for the window, the moved list and
       the 5 ps check); it is judged with every ECO load on it connected and
       estimated, at the timer's resolution, and hold at its registers is
       timed in both modes at fast and slow before routing.
     - ``make eco1-clock-arrivals`` and signoff's hold on the revised
       database
   * - R4
     - Release 1.2 changed 127 nets, routed 401, and signoff's frozen item
       reported 252 rerouted, which matches neither; a bound taken from the
       edit's list could fail or leave room for rip-ups.
     - minor
     - What signoff counts is learnt on a database whose changed nets are
       known, and the goal is set equal at both ends to that count from the
       edit's and the scan hold round's reports.
     - the ECO's ``signoff run`` with the goal passing

What was run against rows R1 to R4 (runs r27 and r28, on release 1.1's
database of run r26; figures in their records):

- R1: every router pass of the edit and of the scan hold round was
  compared net by net with the round's start (``eco/wire_diff.py``). The
  first pass touched 326 unchanged nets all over the die, the clock
  trunk's among them, and a router pass on the unchanged release showed
  why: the router reads 636 spacing markers at the trunk's non-default
  rule in the released layout (which signoff's DRC does not hold; its
  routing item notes that it holds such nets to the LEF's spacing) and
  reroutes 290 nets, 189 of the trunk, to clear them. Routing the touched
  nets again whole, as the row asks, moved 844 registers by more than
  5 ps in each mode (first attempt, ``make eco1-clock-arrivals`` failing).
  The second attempt gives each touched unchanged net its released wires
  back after the last round unless they would lie beside a new shape of
  the ECO (``eco/restore_wires.py``); the record lists each net restored
  or kept, with the reason. It left 152 registers moved by more than 5 ps.
  The third attempt (run r28) holds a released shape to the kit's spacing
  (0.22 to 0.29 um) against the new cells' pin and obstruction shapes
  rather than 0.6 um round their outlines: 314 nets back, 38 kept (7 clock
  nets), 114 registers moved. A trial in the same run gave the kept clock
  nets their released wires back and routed the nets beside them again
  (``make eco1-precedence-trial``): still 114. The moves that remain come
  from coupling to the ECO's new data wires at minimum spacing beside
  unchanged clock wires (``sample_i[3]`` of lane H, 85.6 um beside a
  ``clk_core_in_regs`` branch, 8 fF); the target stays missed after three
  attempts, with that cause.
- R2: ``make eco1-leaf-trial`` with no leaf allowed: every sink took a
  copy of a leaf's driver, and no copy passed, since a copy of the 16x
  leaf buffer moves its sibling registers by 9.6 to 30 ps against the
  5 ps allowed. The fallback as written cannot serve this tree; the ECO
  needed none (weakness listed).
- R3: the leaf rule takes nets whose loads are register clock pins and the
  tree's dummy loads, with every register below them, judged with every
  new load connected and estimated, at the timer's resolution, with hold
  at their registers before routing; round 1 passed in both modes.
  ``make eco1-clock-arrivals`` excuses only the registers below the chosen
  nets and lists them. It failed on release 1.2's ECO database (13,632
  moves over 5 ps in the two modes), as a bad input.
- R4: on release 1.2's ECO database ``eco/wire_diff.py`` counts 59 new
  nets, 72 with changed pins and 121 with changed wires against the
  release, 252 in all, signoff's ``nets_rerouted`` of run r26; of the 274
  trunk nets routed again there, only 35 came out with other wires. The
  revised ECO's count comes from ``eco1_nets_differing.rpt`` (written
  after the restore), and ``signoff/baq_chip_eco1.toml`` bounds
  ``nets_rerouted`` to it at both ends: 168 in run r28, where the full
  sign-off's goals passed 11 of 11 (run r27's database, 173, passed its
  own goal in a full sign-off beside it).

Findings on release 1.3's resets
--------------------------------

Four faults were found in release 1.3's RTL and sign-off set-up after it
was laid out. They were taken into the RTL, the constraints and the
sign-off configuration of release 2.0, which is a new layout of the RTL
with the clipping status bits in it. The first ECO's patch and scripts
(releases 1.2 and 1.3) stay in ``eco/`` and run at commit 3fbae03.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A ring load that sets ``core_soft_reset`` or ``sample_soft_reset``
       while a record is on the output clears ``out_valid`` and
       ``out_data`` about 1 ns after the ``clk_ring`` edge, between
       ``clk_sample`` edges, because the soft reset bits and each domain's
       reset reach the stream reset synchronizers as asynchronous clears.
       About half of such cuts fall inside the recorder's setup and hold
       window.
     - critical
     - The soft reset bits and each domain's reset as the other domain sees
       it pass through two-flop data synchronizers, and ``stream_reset``
       flops register the domain and stream resets on the domain's own
       clock, so only ``rst_n`` asserts a reset asynchronously. The output
       port clears its pins on a ``clk_sample`` edge, with the stream reset
       as data.
     - the pad timing check of every bench run, ``+test=cut``, and ``make
       -f tb/tb.mk stream-reset``
   * - S2
     - The same asynchronous assertion can clear range gain's ``WRITE``
       state inside the gain memory's setup window for ``A_WEN`` and
       ``A_MEN``, and the drop, clip and long-line pulses inside the setup
       window of the counters and sticky bits that soft resets must keep.
     - major
     - As S1, so each clear is a path timed inside its own domain. The
       status pulses are cleared by the chip reset alone.
     - ``make -f tb/tb.mk stream-reset`` and signoff's slack item on the
       routed database
   * - S3
     - A full-scale sample taken one or two ``clk_sample`` cycles before
       the load that sets a soft reset bit sets no clip bit, and a drop
       judged in those cycles is not counted, because the reset clears the
       sample registers and the pulses.
     - major
     - The stream reset starts three own-clock edges after the load, and
       the pulses are cleared by the chip reset alone, so every sample
       taken before the load reaches its status bits.
     - ``+test=clip_resets`` (one, two and three edges before the load, for
       each soft reset bit)
   * - S4
     - The synchroniser crossing entry also matched the binary counters
       beside the Gray registers, the metadata queue's reason said that
       entries are written a cycle before the Gray count moves, the pad
       load reason named only the 30 mA pads' tables, and the constraints
       called the 40 ns ring bounds the tighter period.
     - minor
     - The entries list only the registers that cross (a Gray counter's top
       bit where synthesis shares it with the binary count's), the soft
       reset bits and domain resets are a synchroniser entry of their own,
       and each reason gives what holds.
     - signoff's crossings and exceptions items

What was run against rows S1 to S4 (run r29 and the bench at commit
205089c):

- S1: on the RTL before the change (commit c10833d) the ``cut`` run fails
  with ``out_valid`` and ``out_data`` changing 2.8 ns after a
  ``clk_sample`` edge, the ``resets`` run fails the same way, and ``make
  -f tb/tb.mk stream-reset`` finds every soft reset load moving both
  stream resets off their clock's edge. All pass on the changed RTL, and
  the bench's runs pass on the synthesized and final netlists (signoff's
  gatesim item, run r29).
- S2: the stream reset bench as for S1, and signoff's slack item on run
  r29's routed database, which times the clears from the ``stream_reset``
  flops inside each domain (setup +0.470 ns, hold +0.038 ns). The gain
  memory's window and the counters' windows are not simulated with
  delays.
- S3: ``+test=clip_resets`` fails on commit c10833d (both clip bits lost)
  and passes on the changed RTL, with the sample one, two and three edges
  before the load of either bit, at two load offsets.
- S4: signoff's crossings item passes 8 of 8 on run r29's placed and
  final databases with the new entries, and its exceptions item 3 of 3.
