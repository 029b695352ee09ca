Interface
=========

This manual defines what ``baq_chip`` of release 1.2 does at its pads and
in its ring registers, exactly enough to build a reference model and a
testbench from it. The reference model in ``model/baq_model.py`` implements
every rule below bit for bit. Where two requests can meet on one address or
resource, the outcome is given, or the order is stated to be free.

Pads
----

All signal pads are 1.2 V core-side CMOS levels behind the kit's I/O cells.
Inputs use ``sg13g2_IOPadIn``. ``clk_out``, ``out_valid`` and ``out_data``
use ``sg13g2_IOPadOut30mA``, and ``ring_dout`` and ``ring_alert`` use
``sg13g2_IOPadOut16mA``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Clock
     - Function
   * - ``clk_core``
     - in
     -
     - core clock
   * - ``clk_sample``
     - in
     -
     - sample clock forwarded by the digitizer
   * - ``clk_ring``
     - in
     -
     - configuration ring clock
   * - ``rst_n``
     - in
     - async
     - chip reset, active low
   * - ``h_valid``, ``h_i[7:0]``, ``h_q[7:0]``
     - in
     - ``clk_sample``
     - H lane sample, I and Q in two's complement
   * - ``v_valid``, ``v_i[7:0]``, ``v_q[7:0]``
     - in
     - ``clk_sample``
     - V lane sample
   * - ``clk_out``
     - out
     -
     - ``clk_sample`` inverted and forwarded to the recorder
   * - ``out_valid``, ``out_data[15:0]``
     - out
     - ``clk_out``
     - record stream
   * - ``ring_shift``, ``ring_din``
     - in
     - ``clk_ring``
     - ring shift enable and serial data
   * - ``ring_dout``
     - out
     - ``clk_ring``
     - ring serial data out
   * - ``ring_alert``
     - out
     - ``clk_ring``
     - high while any drop or long-line sticky bit is set
   * - ``scan_en``, ``test_mode``
     - in
     - static
     - scan shift enable and test mode, 0 in functional mode

Every input is sampled on the rising edge of its clock. ``out_valid`` and
``out_data`` change only after rising edges of ``clk_sample``, also when a
reset of the stream logic clears them, so the recorder samples them on the
rising edge of ``clk_out``. Only ``rst_n`` clears them asynchronously.
``ring_dout`` and ``ring_alert`` change after the rising edge of
``clk_ring``.

Clocks and resets
-----------------

``clk_core``, ``clk_sample`` and ``clk_ring`` are asynchronous to one
another. ``clk_core`` runs at up to 120 MHz, and at least 128/107 times as
fast as ``clk_sample`` and twice as fast as ``clk_ring``. ``clk_sample``
runs at up to 100 MHz and at least as fast as ``clk_ring``, and
``clk_ring`` at up to 25 MHz. Times given in microseconds in this manual
hold with every clock at its highest frequency. ``clk_ring`` may stop
between ring accesses, after the load cycle, and ``clk_sample`` between
lines, after the fifth rising edge that follows the end of a line. The
output, the sample domain's status and the holding registers then wait for
their clock.

``rst_n`` resets every domain. It is the only reset that is asserted
asynchronously, and it is released through a two-flop synchronizer in each
domain. After the release, the core clears the valid bit of every gain
memory word, and the stream logic accepts no input until this sweep is
done. The sweep ends within 520 ``clk_core`` cycles after ``rst_n`` rises,
and the ``ready`` status bit is then set. A soft reset during the sweep
does not stop it. A line whose first sample arrives before the sweep ends
is ignored whole.

The ring bits ``core_soft_reset`` and ``sample_soft_reset`` each hold one
domain in reset while they are 1. A soft reset of either domain resets the
stream logic of both domains: input framing, input buffer pointers, block
metadata, the processing pipeline, the packer and the output port. The
stream logic of each domain enters and leaves a soft reset on rising edges
of its own clock. The configuration, the gain memory contents, its valid
bits, the drop counters and the sticky status bits are kept. No sweep
follows a soft reset.

Records that have not begun to leave when a reset starts are lost whole. A
record whose beats are being sent is cut: ``out_valid`` falls before its
last beat, and a receiver discards it. While the stream logic of the sample
domain is in reset, ``h_valid`` and ``v_valid`` are ignored and
``out_valid`` and ``out_data`` are 0, except that a soft reset clears them
only at the next rising edge of ``clk_sample``. After the last reset ends,
output resumes with the next complete record, and input resumes with the
first line that starts (valid high after a cycle with it low) at least 16
``clk_sample`` cycles after the stream logic of both domains has left
reset, and for ``rst_n`` after the sweep. A line that starts earlier is
either taken whole or ignored whole.

The ring domain is reset only by ``rst_n``. Its first two rising edges of
``clk_ring`` after ``rst_n`` rises are still in reset and shift nothing, and
the ring shifts from the third.

Sample input
------------

A line of a lane is a run of consecutive ``clk_sample`` cycles with the
lane's valid at 1. It ends at the first cycle with valid at 0, so the
shortest gap between lines is one cycle. Lines are numbered from 0 after
each reset of the stream logic, modulo 1024, in each lane independently, a
line whose blocks are all dropped included. An ignored line takes no number.

A line is cut into blocks of 128 samples, numbered from 0 within the line.
A line of length N has ceil(N/128) blocks, and the last one is short when N
is not a multiple of 128. Sample k of a block (k from 0 to n - 1, where n is
the block's length) is the sample at position 128 b + k of line sample
numbering.

Block admission and drops
~~~~~~~~~~~~~~~~~~~~~~~~~

Each lane stores samples in a circular buffer of 256 words and keeps up to
four blocks' descriptions (line number, block index, length and power level)
in a metadata queue. At the first sample of a block, the block is admitted
only if the buffer has 128 free words and the queue has a free entry, as
seen by the sample domain. Otherwise the whole block is dropped: none of
its samples is stored, its index is used up, the lane's drop counter
increments (saturating at 255) and the lane's drop sticky bit is set.

Input clipping
~~~~~~~~~~~~~~

A lane's clip sticky bit is set by every sample taken into a line whose I or
Q is at a full-scale code, -128 or +127. A sample counts whether its block
is admitted or dropped. A sample that arrives before the load that sets a
soft reset bit is taken as usual and sets its clip bit and, as the first
sample of a dropped block, the drop count. Samples that arrive after that
load, before the stream logic is in reset, may be discarded with the
stream, and whether they set these bits is not specified. Samples of an
ignored line, and samples that arrive while the stream logic is in reset,
are not taken and set nothing. The bit stays set until a status clear or a
chip reset.

Sustained limits
~~~~~~~~~~~~~~~~

No block is dropped and no record is lost while, in each lane, the first
samples of consecutive blocks are at least 112 ``clk_sample`` cycles apart
(at 100 MHz, 1.12 us, against 1.067 us of core time per block). A short
block counts as a whole block, so lines of n samples need a gap of at least
112 - n cycles. Beyond this limit, which blocks are dropped depends on
synchronizer latency and is not specified, but every record that leaves is
still correct for its block. After input beyond this limit, the promise
holds again for blocks that start 20 us after the last block that broke it
in either lane.

Block processing
----------------

Each admitted block is processed in 128 ``clk_core`` cycles, short or full.
Samples k from n to 127 of a short block are processed as zero. All
arithmetic below is on integers. ``>>`` is an arithmetic shift right
(floor), and ``clamp(x, lo, hi)`` limits x to the range.

Block power level
~~~~~~~~~~~~~~~~~

The block power is P = sum over k < n of (i_k^2 + q_k^2), from the raw
samples. The quarter-octave logarithm L4(x) of an unsigned integer is 0 for
x of 0 or 1, and otherwise 4 e + f, where e is the position of the leading
one (floor of log2 x) and f is the two bits below it, taken as (x >> (e - 2))
& 3 for e of 2 or more and as (x << (2 - e)) & 3 below that.

The power level of the block is B = L4(P) + 28 - L4(n), which refers a short
block to the full length. B lies in 0 to 116.

Range gain
~~~~~~~~~~

Each lane has a gain memory of 512 words, one for each block index. Word b
holds a valid bit and an averaged level A in 7.8 fixed point (A from 0 to
32767, 256 per level step). For a block of index b, with a = min(b, 511):

- if word a is valid, A' = A + (((B << 8) - A) >> k), with the signed
  difference shifted arithmetically, where k is ``avg_shift``;
- otherwise A' = B << 8.

Word a is then written with its valid bit set and A', but only for b below
512. Blocks 512 and above use word 511 and write nothing back, and set the
lane's long-line sticky bit. The gain index is
G = clamp(T + 16 - ((A' + 128) >> 8), 0, 47), where T is ``target``.
A dropped block reads and writes nothing and sets no long-line bit.

A gain memory word is written by exactly one block at a time, since the
read, update and write of a block finish before the next block of the lane
is read. A chip reset clears every valid bit, and soft resets clear none.

Sample gain
~~~~~~~~~~~

With M = [128, 140, 152, 166, 181, 197, 215, 235] (128 times 2^(j/8),
rounded), each component x of every sample of the block becomes
y = clamp((x * M[G & 7] * 2^(G >> 3) + 256) >> 9, -127, 127). G of 16 is
unity gain, and each step is 2^(1/8) in amplitude.

Codebooks
~~~~~~~~~

The codebook index is C = clamp(B + G - 16 - 32, 0, 63), the standard
deviation of the gained components in steps of 2^(1/8). A base magnitude u
(in units of 1/256 of a standard deviation) scales to
s(u) = min(127, (u * M[C & 7] * 2^(C >> 3) + 16384) >> 15).

The trellis codebook has 16 levels c_0 to c_15 in ascending order,
c_(8+m) = s(U16[m]) and c_(7-m) = -s(U16[m]) for m from 0 to 7, with
U16 = [33, 99, 168, 241, 322, 414, 530, 700]. Level l belongs to subset
D_(l mod 4) and to the union codebook A_(l mod 2), in which its rank is
j = l >> 1.

The scalar codebook has 8 levels r_0 to r_7 in ascending order,
r_(4+m) = s(U8[m]) and r_(3-m) = -s(U8[m]) for m from 0 to 3, with
U8 = [63, 194, 344, 551].

Trellis
~~~~~~~

The trellis has ``TRELLIS_STATES`` S states, 4 in this chip. The
8-state trellis is built and tested as well, and the parameter selects it.
Each state t has two predecessors, p0 = t >> 1 and p1 = (t >> 1) + S/2,
each joined to t by a branch labelled with one subset:

.. list-table::
   :header-rows: 1

   * - state t (S = 8)
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - subset from p0
     - D0
     - D2
     - D1
     - D3
     - D2
     - D0
     - D3
     - D1
   * - subset from p1
     - D2
     - D0
     - D3
     - D1
     - D0
     - D2
     - D1
     - D3

For S = 4, the chip's trellis, the subsets from p0 are D0, D2, D1, D3 and
from p1 are D2, D0, D3, D1, for states 0 to 3. The header's start state
fields then take the values 0 to 3.

Branch metrics
~~~~~~~~~~~~~~

For every processed sample k and each component separately, the cost of
level l is e_l = min(2047, min(2047, (y - c_l)^2) + lambda * len_j), where
len_j is the code length of rank j = l >> 1 from the code table and lambda is
``lambda``. The branch metric of subset d is bm_d = min over m of
e_(4m+d), for m from 0 to 3, and its chosen level is the one with the
smallest m among those at the minimum. Branch metrics never exceed 2,047,
which keeps the modulo comparison below exact.

Add, compare, select
~~~~~~~~~~~~~~~~~~~~

Each state carries a 14-bit path metric and an 11-bit path length, both 0
at the start of every block. For each sample and each state t, the
candidates are m0 = (pm[p0] + bm of p0's subset) mod 2^14 and
m1 = (pm[p1] + bm of p1's subset) mod 2^14. The branch from p1 survives
when (m0 - m1) mod 2^14 lies in 1 to 8191 (m1 strictly smaller), else the
branch from p0 survives. The new path metric is that candidate, and the new
path length is the survivor's length plus len_j of the chosen level of its
subset. The survivor record of state t for the sample is the choice bit and
the 2-bit m of the chosen level.

After sample 127, the best state is the one with the smallest path metric,
compared modulo 2^14 in the same way, the lowest state number winning a tie.
Its path length is L.

Traceback and codes
~~~~~~~~~~~~~~~~~~~

From the best state, traceback walks the survivor records from sample 127
down to sample 0. At sample k in state t, the record gives the predecessor
p and the level l = 4 m + d, where d is the subset of the branch p to t.
The code of sample k is the rank j = l >> 1, and the walk moves to p. The
state reached after sample 0 is the start state, sent in the header.

If L is at most 384, each code is the variable-length codeword of the code
table for j. Otherwise the component is sent in fixed codes: each code is j
in 3 bits, L is 384 and the component's fixed flag is set. A decoder in the
start state follows the trellis, since each state's two branches lie in one
union codebook and j names the level there.

Scalar mode
~~~~~~~~~~~

In scalar mode each component of each sample is quantized to the nearest
scalar level r_j (the lower j on a tie) and coded as j in 3 bits. Both fixed
flags are set, L is 384 and the start states are 0. A block's mode is that of
the configuration copy that the block takes (see Configuration timing).

Records
-------

Every processed block gives one record of 32-bit words: two header words,
the I payload and the Q payload. A component's payload is the concatenation
of its 128 codes, sample 0 first, each code most significant bit first,
packed from bit 31 of its first word down, and padded with zeros to
W = ceil(L / 32) words. W is 4 to 12 in trellis mode and 12 in scalar mode.
The record has 2 + W_I + W_Q words, at most 26.

.. list-table:: Header word 0
   :header-rows: 1

   * - Bits
     - Field
   * - 31:28
     - sync, 4'b1010
   * - 27
     - lane, 0 for H and 1 for V
   * - 26:17
     - line number, modulo 1024
   * - 16:7
     - block index, saturated at 1023
   * - 6:0
     - block length minus 1

.. list-table:: Header word 1
   :header-rows: 1

   * - Bits
     - Field
   * - 31
     - mode, 1 for scalar
   * - 30
     - I fixed-code flag
   * - 29
     - Q fixed-code flag
   * - 28:23
     - gain index G
   * - 22:17
     - codebook index C
   * - 16:14
     - I start state
   * - 13:11
     - Q start state
   * - 10:7
     - W_I
   * - 6:3
     - W_Q
   * - 2:0
     - 0

Output stream
-------------

Records leave on ``out_data`` as 16-bit beats, the upper half of each word
first, with ``out_valid`` high for each beat. ``out_data`` is 0 while
``out_valid`` is 0. Records of one lane leave in block order, and each
record leaves without gaps between its beats, unless a reset cuts it. Records of the two
lanes interleave in the order in which they complete, which is free: a
receiver separates them by the lane bit.

The packer buffer holds 16 records. A record keeps its slot until its last
word has been read from the buffer, two ``clk_sample`` cycles before its
last beat leaves. A record that finds no free slot when its traceback
starts is dropped whole, the packer drop counter increments
(saturating at 255) and its sticky bit is set. Within the sustained limits
this never happens. A record whose traceback starts after the load that
sets a soft reset bit, before the stream logic is in reset, may be counted
as a packer drop.

Configuration ring
------------------

The ring is a 160-bit shift register r[159:0] on ``clk_ring``. In every
cycle with ``ring_shift`` at 1 it shifts r <= {r[158:0], ring_din}, and
``ring_dout`` shows r[159], so a host shifts 160 bits most significant first
and receives the ring's previous contents in the same order. In the first
cycle with ``ring_shift`` at 0 after one or more cycles at 1, the ring
loads: the shadow registers take r[127:0], and the ring takes the status
holding registers in r[159:128] and the new shadow contents in r[127:0]
(bits 127 to 111 read back as 0). The next shift therefore returns the
status and the configuration just written.

.. list-table:: Ring register map
   :header-rows: 1

   * - Bits
     - Field
     - Reset
     - Function
   * - 159:152
     - ``pack_drops``
     - 0
     - records dropped by the packer, saturating
   * - 151:144
     - ``v_drops``
     - 0
     - V blocks dropped at the input, saturating
   * - 143:136
     - ``h_drops``
     - 0
     - H blocks dropped at the input, saturating
   * - 135
     - ``v_clip``
     - 0
     - sticky: a V sample was at full scale
   * - 134
     - ``h_clip``
     - 0
     - sticky: an H sample was at full scale
   * - 133
     - ``ready``
     - 0
     - gain memory sweep done after the chip reset
   * - 132
     - ``v_long_line``
     - 0
     - sticky: a V block of index 512 or above was processed
   * - 131
     - ``h_long_line``
     - 0
     - sticky: an H block of index 512 or above was processed
   * - 130
     - ``pack_drop``
     - 0
     - sticky: the packer dropped a record
   * - 129
     - ``v_drop``
     - 0
     - sticky: a V block was dropped
   * - 128
     - ``h_drop``
     - 0
     - sticky: an H block was dropped
   * - 127:111
     - 0
     -
     - ignored when written
   * - 110
     - ``sample_soft_reset``
     - 0
     - hold the sample domain in reset while 1
   * - 109
     - ``core_soft_reset``
     - 0
     - hold the core domain in reset while 1
   * - 108
     - ``status_clear``
     - 0
     - a load with this bit at 1 clears the counters and sticky bits
   * - 107
     - ``v_scalar``
     - 0
     - V lane in scalar mode
   * - 106
     - ``h_scalar``
     - 0
     - H lane in scalar mode
   * - 105:99
     - ``target``
     - 72
     - target level T of the range gain
   * - 98:96
     - ``avg_shift``
     - 3
     - time constant k of the range gain
   * - 95:88
     - ``lambda``
     - 0
     - weight of the code length in the branch metric
   * - 87:0
     - ``code_table``
     - see below
     - codeword of rank j in bits 11j+10 to 11j

Each code table entry holds the code length minus 1 in its three upper bits
(lengths 1 to 8) and the codeword right-aligned in its lower eight bits;
bits above the length are ignored. The reset table gives every rank its own
number in 3 bits (length field 2, codeword j). The table must be a prefix
code for a decoder, but the chip does not check it.

A load with ``status_clear`` at 1 clears all three counters and the seven
sticky bits, but not ``ready``. A clear acts within 2 us of its load, and an
event in the same ``clk_core`` or ``clk_sample`` cycle as the clear is
counted after it. Status reaches the holding registers within 2 us of an
event or a clear, so a load then shows it. ``ring_alert`` is the OR of the
five drop and long-line sticky bits, and the clip bits take no part in it.
``ring_alert`` is taken from the holding registers, so it follows an event
or a clear within the same 2 us.

Releases 1.0 and 1.1 have no clip detection, and bits 135 and 134 read 0
on them.

Configuration timing
~~~~~~~~~~~~~~~~~~~~

The core copies the shadow registers into its own configuration within
1 us of every load, also while the stream logic is in reset, and a chip
reset sets both to their reset values. Each block takes a copy of the
core's configuration (mode, lambda, code table, target and avg_shift) when
its range gain is computed, and uses that copy throughout, including its
header. A block that starts processing more than 2 us after a load uses the
new configuration. For blocks inside that window either configuration may
apply, but a lane never returns to the old one once a block used the new
one. Mode, lambda and the code table therefore change only at block
boundaries. Since a record does not name its code table, a new table must
be loaded only after the records of the lines before it have left, and the
next line must start more than 2 us after the load.

The stream logic of both domains enters and leaves reset within four
``clk_core`` cycles plus four ``clk_sample`` cycles after the load that sets
or clears a soft reset bit.

Behaviour at the edges
----------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Behaviour
   * - line ends mid-block
     - the last block is short; its samples past the end are zero; its
       record has all 128 codes and the header gives its length
   * - one-sample line
     - one block of length 1, processed like any short block
   * - more than 512 blocks in a line
     - blocks 512 and above use gain word 511 without writing it, the
       header's block index saturates at 1023, the long-line bit is set
   * - more than 1024 lines
     - the line number wraps
   * - input buffer or metadata queue full
     - the whole block is dropped and counted, its index is used up
   * - full-scale sample in a dropped block
     - the lane's clip bit is set all the same
   * - packer buffer full
     - the whole record is dropped and counted
   * - valid high when a reset ends
     - ignored until the line ends; the next line is line 0
   * - ring load and block start in the same cycle
     - the block takes either configuration (see Configuration timing)
   * - status event and status clear together
     - the event counts after the clear
   * - both lanes finish a record together
     - the order between the two records is free
