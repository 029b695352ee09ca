Verification
============

The chip is checked at its pads by a self-checking testbench,
``baq_chip_tb`` in ``tb/baq_chip_tb.sv``. Each run reads one case file
written by ``model/gen_cases.py`` from the reference model, drives the
stimulus it lists and compares every record that leaves the chip with the
records the model expects. The bench has no model of its own. It checks the
stream against the case file and a few pad rules that hold for any
stimulus. A second, small bench in ``tb/stream_reset_tb.sv`` watches the
two stream resets inside the chip, which the pad bench may not reach (see
`Stream reset bench`_).

Running the bench
-----------------

The bench is built once with Verilator and run from the project's root, one
run per case::

    verilator --binary --timing --timescale 1ns/1ps --top-module baq_chip_tb \
        -Mdir build/tb/obj -o sim tb/baq_chip_tb.sv <design files>
    build/tb/obj/sim +test=workload +period_ns=8.33

``+test=NAME`` selects ``tests/cases/NAME.case``. ``+period_ns`` sets the
``clk_core`` period and overrides the one in the case file. Sign-off runs
every case listed under ``bench`` in ``design.json`` in the same way. A run
passes when its last line is ``BENCH PASS``. Any failure prints a line
starting with ``BENCH FAIL`` and ends the run.

Stimulus
--------

The three clocks start at different phases (``clk_core`` at 1.3 ns,
``clk_sample`` at 2.9 ns, ``clk_ring`` at 5.7 ns) and run at the periods of
the case's ``clocks`` line, so they drift against one another as in the
system. ``rst_n`` falls at 0.5 ns, before the first clock edge, so that
every asynchronous reset sees an edge also from a random start. Cycle 0 is
the first rising edge of ``clk_sample``, and every time in a case file
counts ``clk_sample`` rising edges from there.

.. list-table::
   :header-rows: 1

   * - Signal
     - Bench
     - Time
   * - ``h_*``, ``v_*``, ``rst_n``
     - drives
     - 0.3 ``clk_sample`` periods after the rising edge before the cycle
       that captures them
   * - ``ring_shift``, ``ring_din``
     - drives
     - falling edge of ``clk_ring``
   * - ``ring_dout``, ``ring_alert``
     - reads
     - falling edge of ``clk_ring``
   * - ``out_valid``, ``out_data``
     - reads
     - rising edge of ``clk_out``
   * - ``scan_en``, ``test_mode``
     - holds at 0
     -

A sample listed for cycle c is therefore captured by the rising edge of
cycle c, and a reset of length n holds ``rst_n`` low for the rising edges
c to c + n - 1.

A ring access starts at the first falling edge of ``clk_ring`` after its
cycle. The bench shifts 160 bits most significant first with
``ring_shift`` at 1 and then drops ``ring_shift`` for the load, so an access
takes 161 ``clk_ring`` cycles. Because ``ring_dout`` shows r[159] and changes
after the rising edge, the bench reads it on the falling edge ahead of each
shift, which gives the ring's previous contents from bit 159 down.

Receiver
--------

The receiver joins two beats into a word, upper half first. The first word
of a record must carry the sync pattern 4'b1010, and the second gives the
record length of 2 + W_I + W_Q words. A record that is complete is filed
under the lane of header bit 27. A record during which ``out_valid`` falls
is cut. It is discarded if a chip reset or a ring load with either soft
reset bit set came at most 1000 ``clk_sample`` cycles earlier, and fails the
run otherwise. The bench counts the cut records and prints the count at the
end of the run.

Checks
------

.. list-table::
   :header-rows: 1

   * - Check
     - Rule
   * - records
     - every lane's complete records match the case's expectation (see
       below)
   * - ring read-back
     - the 160 bits shifted out equal the case's expected bits wherever the
       mask is 1
   * - ``ring_alert``
     - at every read-back after the first since a chip reset,
       ``ring_alert`` showed the OR of the five sticky bits read back at
       some falling edge within 50 ``clk_ring`` cycles of the previous load
   * - ``ring_alert`` in reset
     - 0 at every falling edge of ``clk_ring`` after the first in a chip
       reset
   * - ``ring_alert`` falling
     - only in a chip reset or within 100 ``clk_ring`` cycles after a load
       with ``status_clear`` at 1
   * - idle output
     - ``out_data`` is 0 at every ``clk_out`` edge with ``out_valid`` at 0
   * - output in reset
     - ``out_valid`` never rises while ``rst_n`` is low and is 0 at every
       ``clk_out`` edge of a chip reset, from cycle 0 on
   * - output in soft reset
     - ``out_valid`` is 0 from 16 ``clk_sample`` cycles after a load that
       sets a soft reset bit until the next load
   * - output timing
     - while ``rst_n`` is high, ``out_valid`` and ``out_data`` change only
       in the time step of a rising edge of ``clk_sample``, from the first
       fall of ``rst_n`` on
   * - cut records
     - the count of records cut by resets equals the case's ``cuts`` line,
       where the case has one
   * - sync
     - every record header carries 4'b1010
   * - ``clk_out``
     - low 0.3 periods after every rising edge of ``clk_sample``
   * - watchdog
     - the run ends within 24,000 ``clk_sample`` cycles after the case's end

The ``ring_alert`` window is needed because status reaches the holding
registers up to 2 us after its event, while the read-back shows the holding
registers as the previous load captured them. Changes of ``out_valid`` and
``out_data`` while ``rst_n`` is low are not judged, since the chip reset
clears them asynchronously. The output timing check is made in every run,
so a stream reset that clears the output port between ``clk_sample`` edges
fails any run in which a reset cuts a record.

At the case's end the bench stops driving and waits until ``out_valid`` has
been 0 for 4000 ``clk_sample`` cycles and the last ring access is done. It
then compares the records of each lane with the expected records, segment
by segment in file order:

- an exact segment gives every record, in order;
- a prefix segment gives its first k records for some k from 0 up, and
  nothing more;
- an optional segment gives all its records or none.

A record may match its alternative (``alt``) instead. Once a record of a
lane matched an alternative, every later record of the lane that has one
must match it, up to the next record without an alternative, where the
configuration has settled. Every choice of prefix lengths and optional segments is
tried, so two segments with equal records cannot mislead the comparison. On
a mismatch the bench prints the lane, the position of the record in the
lane's stream, the segment, and the first differing word with the expected
and the received value.

Case files
----------

A case file is plain text with one directive per line. Lines starting with
``#`` are comments, hex is lower case and times are ``clk_sample`` cycles.

.. list-table::
   :header-rows: 1

   * - Directive
     - Meaning
   * - ``clocks CORE SAMPLE RING``
     - clock periods in ps, the first line after the comments
   * - ``rst AT LEN``
     - ``rst_n`` low for LEN cycles from cycle AT; every case starts with
       ``rst 0 20``
   * - ``ring AT IN [EXP MASK]``
     - a ring access with 160 bits IN, and the expected previous contents
       where MASK is 1 (40 hex digits each)
   * - ``line LANE AT N``
     - valid for N cycles from cycle AT, with N lines of samples ``IIQQ``
       following
   * - ``seg ID KIND``
     - a segment of kind ``exact``, ``prefix`` or ``optional``
   * - ``rec LANE SEG W0 ... Wn``
     - an expected record, in 32-bit words
   * - ``alt LANE SEG W0 ... Wn``
     - an alternative for the lane's preceding ``rec``
   * - ``end AT``
     - the end of the stimulus
   * - ``figure lane_msps``
     - print the figure below
   * - ``cuts N``
     - exactly N records are cut by resets in the run, given at most once

The bench fails a run whose case file is missing, has a line it cannot
parse, lists a record whose length or lane disagrees with its header, or
drives past its ``end``.

``FIGURE lane_msps`` counts the samples of the H lines whose every block
arrived as a matched record, times 1000, over the time in ns from the first
sample of the first such line to the last sample of the last one plus one
sample period. Records are assigned to lines in order by block index,
length and line number.

Runs
----

``design.json`` lists 12 runs, the most that sign-off allows.

.. list-table::
   :header-rows: 1
   :widths: 14 60 16

   * - Run
     - Exercises
     - Covers review finding
   * - ``workload``
     - echo lines of 1000 to 3000 samples in both lanes at 100 MS/s, gaps
       down to the sustained limit, blocks of both lanes finishing together,
       entropy code table with lambda 6, status read back without drops
     - 6, 7, 14
   * - ``virus``
     - full-scale uniform I and Q in both lanes in trellis mode, 32-block
       lines with one-cycle gaps, mostly in fixed codes (power workload)
     - 14
   * - ``capacity``
     - input at the core's rate (``clk_sample`` at 8.33 ns), a 48-block
       line and a short line per lane, every code compared, prints
       ``lane_msps``
     - 5, 6
   * - ``scalar``
     - scalar H and trellis V, then a mode change in each lane at a
       one-cycle line gap, one with the load inside the configuration
       window
     - 8
   * - ``switches``
     - input at the core's rate with blocks back to back in the trellis,
       code table and lambda, then both modes, then the table loaded under
       traffic, so the block before each change is traced back while the
       next one already holds the parameters
     - 3, 8
   * - ``ring``
     - reset contents and read-back of configuration and status, bits 127
       to 111 read as 0, lambda and code table loaded under traffic, input
       and packer overflow with counters saturating at 255, status clear
       (``clk_sample`` at 20 ns)
     - 3, 10
   * - ``resets``
     - chip reset in mid-line, core and sample soft resets in mid-line and
       mid-record, a line in the first cycle after each reset, averages
       kept across a soft reset
     - 3, 9, 16
   * - ``edges``
     - lines ending mid-block, one-sample, 16 and 129-sample lines at the
       shortest gap, a second line longer than the first, a full-scale
       target in a weak block, lambda 0 and 24 on the same samples, block
       drops with used-up indices, target 0 and 127 (gain clamped at 0 and
       47, codebook clamped at 0 and 63, scaled samples at +-127), a nearly
       silent block at gain 47, input buffer admission at the bound, drop
       counters counting after a status clear and cleared by a chip reset
     - 2, 4, 7, 10, 15
   * - ``long_line``
     - an H line of 1025 blocks (gain word 511, block index saturation,
       long-line sticky bit), 1026 one-sample V lines (line number wrap),
       then a V line of 513 blocks (the V sticky bit, read back apart from
       the H one)
     -
   * - ``clip``
     - a full-scale I or Q code (-128 or +127) at each of the 128 block
       positions in both lanes, codes one bit from full scale that set
       nothing, each lane's clip bit (ring bits 134 and 135) set alone, a
       clip in a dropped block and a drop without one, a clip in the cycle
       in which a status clear arrives and one a cycle earlier, the bits
       kept through both soft resets and cleared by a chip reset, a line
       that clips but starts before the gain memory sweep is done and sets
       nothing, and ``ring_alert`` low while only clip bits are set and high
       after a forced drop
     - E1
   * - ``cut``
     - ``core_soft_reset``, then ``sample_soft_reset``, loaded about 8 us
       into a 1,280-sample line of scalar records in both lanes, early in a
       record on the output and by a ``clk_ring`` edge 2.8 ns after a
       ``clk_sample`` edge (``clk_sample`` high), two cut records
       (``cuts 2``) and whole records again after each reset
     -
   * - ``clip_resets``
     - twelve windows, each a status clear read back as 0, at least 3 us
       without input, then a one-sample line in each lane with a full-scale
       I or Q taken one, two or three ``clk_sample`` edges before the
       ``clk_ring`` edge that loads ``core_soft_reset`` or
       ``sample_soft_reset``, with the load 9 ns or 2.5 ns after the last
       ``clk_sample`` edge (``clk_ring`` at 40.1 ns), after which the load
       that clears the reset must capture the lane's clip bit at 1, then a
       block of each lane after the last reset
     -

The admission bound of the input buffer is reached without depending on
clock phases. A 128-sample line followed after one idle cycle by a short
line leaves exactly 128 words in use when the short line's block starts,
and the block must be admitted. A 129-sample line in the same pattern
leaves 129 words in use, so the short line's block must be refused and
the lane's drop counter must read 1. Both hold because the core cannot
start the waiting block within the three sample cycles between them.

The ``cut`` case places its loads from an output latency measured on the
RTL. The records of a block start to leave about 258 ``clk_sample`` cycles
after its last sample (``clk_core`` at 8.33 ns), and the two lanes' records
of a block take 104 cycles together. The case aims each load a fifth of
the way into the records of the line's fourth block. Should the latency
change, a load may meet no record, and the ``cuts 2`` line then fails the
run instead of letting it pass without a cut.

On the RTL of commit c10833d, in which the soft reset bits asserted the
stream resets asynchronously, ``cut`` fails with "out_valid 1 to 0, out_data
d4d9 to 0000 at 17885.700 ns, 2.800 ns after the clk_sample edge of cycle
1788", and ``resets`` fails in the same way. ``clip_resets`` fails there at
the ring read-back, which lost both clip bits. With its ``cuts`` line set
to 3, ``cut`` was seen to fail on the RTL of commit f3e335e, which later
commits have not changed, with "2 records cut by resets, the case expects
3".

Limits of the bench
-------------------

The bench checks records only at the end of a run, so a failure is
reported after the stimulus has finished. It does not check the order of
records between the two lanes, which the chip leaves free, nor the time a
record takes to leave. Status and configuration are seen only through the
ring read-back that the case asks for. The ``ring_alert`` check accepts
the expected level anywhere in its window, so an alert that follows the
sticky bits late by less than 50 ``clk_ring`` cycles is not caught.

The output timing check compares simulation time steps only. A change of
``out_valid`` or ``out_data`` that falls in the same time step as a
``clk_sample`` edge passes, whatever caused it, and delays inside the chip
are not modelled. The output window on the layout is judged by the
``output-window`` check in the project checks manual.

Stream reset bench
------------------

``core_stream_rst_n`` and ``sample_stream_rst_n`` reset the stream logic of
the core and sample domains. Apart from ``rst_n``, which asserts every reset
asynchronously, each may change only at a rising edge of its own domain's
clock. Sign-off's bench may not look inside the design, so this rule is
checked by ``stream_reset_tb`` in ``tb/stream_reset_tb.sv``, a bench of its
own that instantiates ``baq_chip`` as ``dut`` and watches
``dut.core_stream_rst_n`` and ``dut.sample_stream_rst_n``.

The clocks start at the phases of the main bench, with ``clk_core`` at
8.33 ns, ``clk_sample`` at 10 ns and ``clk_ring`` at 40.1 ns, so that the
ring loads meet both domains at different phases. After a chip reset of
200 ns, a configuration load and 6 us for the gain memory sweep, both lanes
send lines of 1280 random samples with one idle cycle between them, driven
3 ns after the ``clk_sample`` edge. Twice over, ``core_soft_reset`` and
then ``sample_soft_reset`` are each set by one ring load and cleared by the
next, with 10 us of traffic before each pair of loads. A chip reset of
200 ns in mid-line follows, and its release is judged like the one at
power-up.

Every fall and rise of a stream reset while ``rst_n`` is high must come in
the time step of a rising edge of its own clock. The run also fails when
either stream reset fell fewer than 4 times or rose fewer than 6 times, when
no beat left the chip, or when it has not ended after 400 us.
``scripts/check_stream_reset.py`` builds the bench with Verilator from the
files that ``design.json`` lists and the kit's cell, pad and SRAM models,
runs it and prints one ``PASS`` or ``FAIL`` line. ``make -f tb/tb.mk
stream-reset`` runs it, and the project checks manual gives its bad input
and last result.

The build waives Verilator's ``ASSIGNIN`` warning, because Verilator takes
the inout pad pin of the pad cell models for a drive of the chip's input
ports. The pads only pass the level on, but a real drive of an input port
would be waived as well.

Squares of large distances
--------------------------

The branch metric takes the squared distance from a table that ends at 45.
An entry near the end decides a subset minimum only when every level of the
codebook lies far from the sample, which needs a small codebook and a large
scaled sample in the same block. Echo data never gives both. Where a Q
sample of the H lane in the other runs lies 43 from c_6, either another
level of D_2 is nearer, or the best level of another subset costs at least
675 less than a square of 43 that had lost its top bit would. The survivor
path then never takes D_2 there, and no code changes.

The ``edges`` run therefore contains a nearly silent block in both lanes,
with one sample of -3 in I and one in Q and zeros elsewhere. Its level is
16, so the gain stays at 47 and the codebook is 15, whose levels run from
-10 to 10. Each -3 scales to -44, beyond every level. D_2 is then decided
between the squares of 38 (c_2) and 43 (c_6), and the other subsets by
squares from 34 to 45. ``test_edges_square_table_matters`` in
``model/test_model.py`` checks that a wrong square of 43 changes both
records of the block.

Results
-------

The figures below are from ``signoff run --only
design,bench,coverage,mutants`` on the RTL and bench of commit 205089c.

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - design
     - 14 of 14 items passed
   * - bench
     - 17 of 17 items passed, the 12 runs taking 12.3 s of CPU together
   * - coverage
     - lines 100% (811 of 811), branches 100% (337 of 337)
   * - mutants
     - 29 of 30 caught (96.7%), control draw 18 of 20 caught (90%)

The three survivors are the first three mutants of the next table. Run
r29's full sign-off gave the same design, bench, coverage and mutants
results, and its gate simulation item passed 24 of 24: every run, ``cut``
and ``clip_resets`` among them, on the synthesized and the final netlist.

Mutants the bench cannot catch
------------------------------

These surviving mutants change nothing at the pads under any stimulus that
the interface allows, so no case can catch them.

.. list-table::
   :header-rows: 1
   :widths: 30 8 62

   * - Mutant
     - Draw
     - Reason
   * - ``queue_pop[2]`` of the packer inverted in the read select
     - default
     - The bit then flips in every cycle, so it differs from the design's
       only when ``phase`` is odd, and the stream's queue head is read only
       at phase 2.
   * - ``write_reverse`` of one half of the survivor memory never toggled
     - default
     - The traceback of a block reads its 128 words in the 128 cycles after
       the block's last write. The block two later writes the same half
       only after the next block's 128 writes, so every word is read at
       least one cycle before it is overwritten. The alternating order
       raises this margin to 128 cycles and adds no function. The argument
       holds for any number of trellis states.
   * - first stage of the configuration load synchronizer inverted
     - default
     - The core then copies the shadow registers once more, three core
       cycles after a chip reset, when they still hold their reset values
       because the ring domain leaves the same reset later.
   * - ``load_seen_core`` stuck at 1
     - seed 2
     - The core then copies the shadow registers in every cycle while the
       synchronized load toggle is 0 and never while it is 1. The core copy
       still takes the new values, only two to three core cycles early
       after every second load, which is inside the 2 us in which a block
       may take either configuration. In silicon the early copy would read
       the shadow registers without synchronization.
   * - test pin of the block clock gate in ``u_lane_h.u_tcq_q`` inverted
     - seed 2
     - The gate is then always open, so the block registers of the
       quantizer copy the lane's trellis registers in every cycle. Those
       change only at ``load_block``, one edge before ``in_first`` loads
       the block registers in the design, so both hold the same values.
   * - ``push`` stuck at 1 in the enable of entry 3 of the V header queue
     - seed 2
     - Entry 3 is then written in every cycle in which ``write_index`` is
       3. An entry is popped at the end of its block's traceback, about 260
       core cycles after its push, and blocks are pushed at least 128 core
       cycles apart. At most three entries are in use, and the entry at
       ``write_index`` is always free.
   * - reset removed from ``header_loaded`` (output port) and from
       ``step_first`` (traceback of the H I component)
     - seed 2
     - Each flop then takes its input at every clock edge in reset. The
       input is a flop that the reset holds at 0, and the reset
       synchronizers keep the reset for at least two edges, so the flop is
       0 when the reset ends.
   * - reset removed from ``shift_seen`` in the configuration ring
     - seed 2
     - The flop follows ``ring_shift`` in reset. With ``ring_shift`` high
       across a chip reset, the ring loads once at the first edge after
       it, while ring, shadow and core copy all still hold the reset
       configuration and the status holding registers are 0.
   * - ``word_read`` inverted as the condition that loads ``read_address``
       in the output port
     - seed 2
     - The address of the next word is then set in the idle cycle before
       its read instead of with it. Every read finds the same address as in
       the design, and the address differs only while ``read_enable`` is 0.
