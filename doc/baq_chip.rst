baq_chip
========

``baq_chip`` compresses the raw data of a dual-polarization SAR receiver.
Each of two lanes (H and V) takes decimated 8-bit I and Q samples at
100 MS/s, measures the power of every 128-sample range block, applies a
range-dependent digital gain, and quantizes I and Q with a 4-state
entropy-constrained trellis-coded quantizer (ECTCQ) at up to 3 bits per
component, or with an 8-level scalar quantizer. A packer merges the two
lanes' block records into one 16-bit output stream on a clock forwarded to
the recorder. Configuration and status use a serial register ring. The chip
replaces a single-quantizer part and keeps its 84-pad pinout.

What is seen at the pads and in the ring registers is specified in the
interface manual. This document describes how the chip is built. The
floorplan, power grid and clock trees are described in the physical design
manual, and the testbench in the verification manual.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Contents
   * - ``clk_core``
     - pad at the southwest corner
     - 8.33 ns
     - block reader, range gain, codebook scaling, trellis, traceback,
       packer write side
   * - ``clk_sample``
     - pad at the northwest corner, asynchronous
     - 10 ns
     - sample capture, input buffer write side, block statistics, output
       port
   * - ``clk_out``
     - ``clk_sample`` inverted, on its output pad
     - 10 ns
     - none, forwarded to the recorder
   * - ``clk_ring``
     - pad on the south edge, asynchronous
     - 40 ns
     - configuration ring, shadow and status holding registers

Two modes are signed off. In ``func``, ``test_mode`` and ``scan_en`` are 0.
In ``shift`` both are 1, the clock multiplexers replace ``clk_sample`` and
``clk_ring`` by ``clk_core``, every reset synchronizer and stream reset flop
holds its output inactive, and every flop shifts at 25 MHz. Every clock gate
is ``sg13g2_slgcp_1`` behind the ``clock_gate`` wrapper with its scan enable
on ``scan_en``, so gating stays live in both modes.

Resets
------

``rst_n`` is the only reset that is asserted asynchronously. It is released
through a two-flop reset synchronizer in each domain, and the chip reset of
each domain clears every other reset flop of that domain.

The soft reset bits ``core_soft_reset`` and ``sample_soft_reset`` are
``clk_ring`` flops in the configuration ring. Each passes through a two-flop
data synchronizer into its domain, where a ``stream_reset`` flop registers
the domain reset on the domain's own clock. Each domain reset reaches the
other domain through another two-flop synchronizer. The stream reset of
each domain is registered on its own clock from the synchronized soft bit
and the other domain's synchronized reset, so a reset of either domain
resets the stream logic of both, and both stream resets assert and release
on edges of their own clock. A soft reset takes three edges of its domain's
clock to assert or release the stream logic of that domain, and the other
domain follows three of its own edges later.

.. list-table::
   :header-rows: 1

   * - Instance
     - Module
     - Clock
     - Input
     - Output
   * - ``u_core_reset_sync``, ``u_sample_reset_sync``,
       ``u_ring_reset_sync``
     - ``reset_synchronizer``
     - own domain
     - ``rst_n``
     - ``core_chip_rst_n``, ``sample_chip_rst_n``, ``ring_rst_n``
   * - ``u_core_soft_reset_sync``
     - ``synchronizer``
     - ``clk_core``
     - ``core_soft_reset``
     - ``core_soft_reset_sync``
   * - ``u_sample_soft_reset_sync``
     - ``synchronizer``
     - ``clk_sample``
     - ``sample_soft_reset``
     - ``sample_soft_reset_sync``
   * - ``u_core_domain_reset``
     - ``stream_reset``
     - ``clk_core``
     - ``core_soft_reset_sync``
     - ``core_domain_rst_n``
   * - ``u_sample_domain_reset``
     - ``stream_reset``
     - ``clk_sample``
     - ``sample_soft_reset_sync``
     - ``sample_domain_rst_n``
   * - ``u_sample_domain_reset_sync``
     - ``synchronizer``
     - ``clk_core``
     - ``sample_domain_rst_n``
     - ``sample_domain_rst_n_core``
   * - ``u_core_domain_reset_sync``
     - ``synchronizer``
     - ``clk_sample``
     - ``core_domain_rst_n``
     - ``core_domain_rst_n_sample``
   * - ``u_core_stream_reset``
     - ``stream_reset``
     - ``clk_core``
     - ``core_soft_reset_sync``, ``sample_domain_rst_n_core``
     - ``core_stream_rst_n``
   * - ``u_sample_stream_reset``
     - ``stream_reset``
     - ``clk_sample``
     - ``sample_soft_reset_sync``, ``core_domain_rst_n_sample``
     - ``sample_stream_rst_n``

The output port clears ``out_valid`` and ``out_data`` as data on a
``clk_sample`` edge when its stream reset asserts, so a cut record keeps the
recorder's setup and hold, and only ``rst_n`` clears them asynchronously.
The drop, clip, long-line and packer drop pulses are cleared only by the
chip reset, so an event judged at the edge where a stream reset starts still
reaches the counters and sticky bits. The configuration, the gain memory
and its valid bits, and the status counters and sticky bits are kept
through a soft reset. After ``rst_n`` alone, the core clears the valid bit
of every gain memory word in 512 cycles before the first line is accepted.
The sweep runs on the chip reset, so a soft reset does not stop it.

Pipeline
--------

The core processes one complex sample per lane per ``clk_core`` cycle with
no bubble between blocks: 120 MS/s a lane against 100 MS/s of input. Every
block, short or full, takes 128 core cycles.

.. list-table::
   :header-rows: 1

   * - Unit
     - Domain
     - Function
   * - ``sample_capture``
     - sample
     - pad registers, line and block framing, block admission, write pointer
   * - ``block_stats``
     - sample
     - block power and its quarter-octave level B
   * - ``block_reader``
     - core
     - Gray read pointer, block metadata queue, zero masking past a short
       block's length
   * - ``range_gain``
     - core
     - gain memory read, update and write back, gain index G, valid sweep
   * - ``codebook_scaler``
     - core
     - codebook index C and the 12 scaled magnitudes
   * - ``sample_gain``
     - core
     - I and Q times the block gain, saturated to 127
   * - ``branch_metric``
     - core
     - squared error plus lambda times code length, saturated at 2,047,
       best level of each of four subsets
   * - ``acs_array``
     - core
     - ``TRELLIS_STATES`` state units with a 14-bit modulo path metric and
       an 11-bit path length
   * - ``traceback``
     - core
     - survivor walk of the previous block, codes in reverse order, start
       state
   * - ``scalar_quantizer``
     - core
     - 8-level nearest-level quantizer, with the trellis latency
   * - ``packer``
     - core
     - record assembly for both lanes, reverse-order payload writes, slots
   * - ``output_port``
     - sample
     - packer buffer read, 32 to 16 bit beats, ``out_valid``
   * - ``config_ring``
     - ring
     - ring, shadow registers, status handshake, core copy

Block statistics are computed on the write side, so a block's power level is
known when its last sample is written and the core reads each sample once.
While one block streams through the trellis, the parameter stage computes
the next block's gain and codebook and takes that block's copy of the
configuration, which travels with it. A mode change therefore takes effect
at a block boundary and shows in that block's header.

The add-compare-select recursion closes in one cycle on 14-bit metrics. Path
metrics wrap modulo 2^14 and are never normalized. The comparison is exact
while the spread of the metrics plus one branch metric stays below 2^13.
With eight states every state is reachable from every other in three steps,
so the spread is at most 3 x 2,047 and one more branch metric gives 8,188,
below 8,192. This is why every branch metric saturates at 2,047. The chip's
four states need two steps, which leaves more room (6,141).

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Count
     - Use
   * - input buffer
     - ``RM_IHPSG13_2P_256x16_c2_bm_bist``
     - 2
     - circular buffer of two blocks, written on ``clk_sample``, read on
       ``clk_core``
   * - gain memory
     - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - 2
     - valid bit and averaged level of block index 0 to 511
   * - survivor memory
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - 4
     - survivors of two blocks, 3 bits a state
   * - packer buffer
     - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - 1
     - 16 record slots of 32 words, written on ``clk_core``, read on
       ``clk_sample``

Every SRAM sits behind a wrapper that ties the BIST pins inactive and
``A_DLY`` and ``B_DLY`` to 1. Every read data output goes straight into a
flop beside the macro, because the read access takes 5.6 to 6.9 ns at the
slow corner.

The input buffer is a circular FIFO with Gray-coded pointers. A bank
handshake would add the synchronizer latency to every block and overflow the
buffer when the input runs at the core's rate. Survivors of block k are
written into the half that block k - 2 used, in the opposite address order,
so traceback of block k - 2 reads each word before block k writes it. The
packer buffer pointers that cross between the core and sample domains count
whole records, so a record becomes visible only when it is complete.

Rates and sizes
---------------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Derivation
     - Value
   * - core time per block
     - 128 cycles at 8.33 ns
     - 1.067 us
   * - input time per full block
     - 128 samples at 10 ns
     - 1.28 us
   * - sustained block spacing
     - 1.067 us plus synchronizer margin, in sample cycles
     - 112 cycles
   * - longest record
     - 2 header words plus 2 x 12 payload words
     - 26 words
   * - output load, full lines
     - 2 lanes x 26 words per 1.28 us against 50 M words/s
     - 81%
   * - output load at the block spacing limit
     - 2 x 52 beats per 112 sample cycles
     - 93%
   * - ACS modulo bound, 8 states
     - 3 x 2,047 + 2,047 against 2^13
     - 8,188 < 8,192
   * - ACS modulo bound, 4 states
     - 2 x 2,047 + 2,047 against 2^13
     - 6,141 < 8,192

Trellis size
------------

``TRELLIS_STATES`` sets the number of trellis states, 8 planned and 4 to 8
accepted, without changing the throughput. A trellis of TCQ needs a power of
two, so 4 and 8 are the candidates. Trial synthesis gave about 60,600 logic
cells with 8 states and about 52,000 with 4, both above the planned 33,000,
so the chip is built with 4 states, the nearer figure. The run record of the
trial synthesis gives the counts.

RTL freeze
----------

The RTL is frozen at commit be9a534, with ``TRELLIS_STATES`` at 4. The
die and core follow from this netlist with scan flops included (core side
1,754.9 um, die 2,460 um) and are fixed from here on. The first full pass
(run r06: tree, route, ECO, GDS and the full sign-off run) called for no
RTL change: its misses lie in the layout and the fill, and the one logic
item that fails, the register comparison with the RTL, is not yet
examined (``signoff/pending``).
