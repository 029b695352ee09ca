Integration
===========

``baq_chip`` compresses the raw data of a dual-polarization SAR receiver.
It takes 8-bit I and Q samples of two lanes (H and V) at 100 MS/s from the
digitizer, quantizes each 128-sample range block, and sends the block
records to the recorder as one 16-bit stream on a forwarded clock. A host
configures the chip and reads its status through a serial register ring.

The chip keeps the 84-pad pinout of the single-quantizer part that it
replaces. What the pads do is specified in the interface manual, and how
the die is laid out in the physical design manual.

Die and pads
------------

The die is 2,460 um square. The outline was frozen with the RTL, and the
core lies at (352.32, 351.54) to (2,107.20, 2,109.24) um, 1,754.88 x
1,757.70 um. The ring holds 84 pads, 62 for signals and 22 for supplies,
with an ``sg13g2_Corner`` cell in each corner and I/O fillers in the gaps.
The pads are 80 um wide and 180 um deep, and each carries a 70 um square
bond pad (``bondpad_70x70``) on its outer edge. The bond pads lie between
70 and 140 um from the die edge, so each bond pad centre is 105 um inside
it, and the outer 70 um holds the kit's seal ring, which is added when the
GDS is written.

In the floorplan of run r08, which uses the frozen outline, the signal pads
abut on the west and east edges, so their bond pads stand at 80 um pitch
there and 85 um where a supply pad meets another pad (a 5 um filler). On the north edge the pitch is
85 or 90 um, and on the south edge 90 or 95 um. The abstract of the hand-off
gives the position of each bond pad.

The RTL instantiates each pad cell by name, so the cells below are fixed
with the RTL.

.. list-table::
   :header-rows: 1

   * - Cell
     - Pads
     - Used for
   * - ``sg13g2_IOPadIn``
     - 42
     - every input
   * - ``sg13g2_IOPadOut30mA``
     - 18
     - ``clk_out``, ``out_valid``, ``out_data[15:0]``
   * - ``sg13g2_IOPadOut16mA``
     - 2
     - ``ring_dout``, ``ring_alert``
   * - ``sg13g2_IOPadVdd``
     - 6
     - VDD
   * - ``sg13g2_IOPadVss``
     - 6
     - VSS
   * - ``sg13g2_IOPadIOVdd``
     - 5
     - IOVDD
   * - ``sg13g2_IOPadIOVss``
     - 5
     - IOVSS

The core runs on VDD at 1.2 V, and the sign-off corners take it from
1.08 V (slow, 125 C) to 1.32 V (fast, -40 C). The pad cells' drivers and
receivers run on IOVDD, which the kit's pad libraries of those corners
give as 3.0, 3.3 and 3.6 V (slow, typical, fast). Signal levels at the
board are those of the pad cells on IOVDD. Each pad cell connects to all
four rails, which run round the ring through the pad cells by abutment.
No pad is bidirectional.

Pinout
------

Each edge is listed from the corner named, and bus bits run from the most
significant bit at that corner. Supply pad instances are named
``pad_<supply>_<edge><n>``, with n counted from the same corner.

West edge
~~~~~~~~~

From the northwest corner, running south.

.. list-table::
   :header-rows: 1
   :widths: 5 20 22 8 13 32

   * - No.
     - Instance
     - Cell
     - Dir
     - Port
     - Function
   * - 1
     - ``pad_clk_sample``
     - ``sg13g2_IOPadIn``
     - in
     - ``clk_sample``
     - sample clock from the digitizer, 100 MHz
   * - 2
     - ``pad_vdd_w0``
     - ``sg13g2_IOPadVdd``
     - supply
     - VDD
     - core supply
   * - 3
     - ``pad_vss_w0``
     - ``sg13g2_IOPadVss``
     - supply
     - VSS
     - core ground
   * - 4
     - ``pad_h_valid``
     - ``sg13g2_IOPadIn``
     - in
     - ``h_valid``
     - H lane sample valid
   * - 5
     - ``pad_h_i_7``
     - ``sg13g2_IOPadIn``
     - in
     - ``h_i[7]``
     - H lane I, bit 7
   * - 6
     - ``pad_h_i_6``
     - ``sg13g2_IOPadIn``
     - in
     - ``h_i[6]``
     - H lane I, bit 6
   * - 7
     - ``pad_h_i_5``
     - ``sg13g2_IOPadIn``
     - in
     - ``h_i[5]``
     - H lane I, bit 5
   * - 8
     - ``pad_h_i_4``
     - ``sg13g2_IOPadIn``
     - in
     - ``h_i[4]``
     - H lane I, bit 4
   * - 9
     - ``pad_h_i_3``
     - ``sg13g2_IOPadIn``
     - in
     - ``h_i[3]``
     - H lane I, bit 3
   * - 10
     - ``pad_h_i_2``
     - ``sg13g2_IOPadIn``
     - in
     - ``h_i[2]``
     - H lane I, bit 2
   * - 11
     - ``pad_h_i_1``
     - ``sg13g2_IOPadIn``
     - in
     - ``h_i[1]``
     - H lane I, bit 1
   * - 12
     - ``pad_h_i_0``
     - ``sg13g2_IOPadIn``
     - in
     - ``h_i[0]``
     - H lane I, bit 0, and scan input of chain 0 in test mode
   * - 13
     - ``pad_h_q_7``
     - ``sg13g2_IOPadIn``
     - in
     - ``h_q[7]``
     - H lane Q, bit 7
   * - 14
     - ``pad_h_q_6``
     - ``sg13g2_IOPadIn``
     - in
     - ``h_q[6]``
     - H lane Q, bit 6
   * - 15
     - ``pad_h_q_5``
     - ``sg13g2_IOPadIn``
     - in
     - ``h_q[5]``
     - H lane Q, bit 5
   * - 16
     - ``pad_h_q_4``
     - ``sg13g2_IOPadIn``
     - in
     - ``h_q[4]``
     - H lane Q, bit 4
   * - 17
     - ``pad_h_q_3``
     - ``sg13g2_IOPadIn``
     - in
     - ``h_q[3]``
     - H lane Q, bit 3
   * - 18
     - ``pad_h_q_2``
     - ``sg13g2_IOPadIn``
     - in
     - ``h_q[2]``
     - H lane Q, bit 2
   * - 19
     - ``pad_h_q_1``
     - ``sg13g2_IOPadIn``
     - in
     - ``h_q[1]``
     - H lane Q, bit 1
   * - 20
     - ``pad_h_q_0``
     - ``sg13g2_IOPadIn``
     - in
     - ``h_q[0]``
     - H lane Q, bit 0, and scan input of chain 1 in test mode
   * - 21
     - ``pad_iovdd_w0``
     - ``sg13g2_IOPadIOVdd``
     - supply
     - IOVDD
     - pad supply
   * - 22
     - ``pad_iovss_w0``
     - ``sg13g2_IOPadIOVss``
     - supply
     - IOVSS
     - pad ground

North edge
~~~~~~~~~~

From the northwest corner, running east.

.. list-table::
   :header-rows: 1
   :widths: 5 20 22 8 13 32

   * - No.
     - Instance
     - Cell
     - Dir
     - Port
     - Function
   * - 1
     - ``pad_vdd_n0``
     - ``sg13g2_IOPadVdd``
     - supply
     - VDD
     - core supply
   * - 2
     - ``pad_vss_n0``
     - ``sg13g2_IOPadVss``
     - supply
     - VSS
     - core ground
   * - 3
     - ``pad_v_valid``
     - ``sg13g2_IOPadIn``
     - in
     - ``v_valid``
     - V lane sample valid
   * - 4
     - ``pad_v_i_7``
     - ``sg13g2_IOPadIn``
     - in
     - ``v_i[7]``
     - V lane I, bit 7
   * - 5
     - ``pad_v_i_6``
     - ``sg13g2_IOPadIn``
     - in
     - ``v_i[6]``
     - V lane I, bit 6
   * - 6
     - ``pad_v_i_5``
     - ``sg13g2_IOPadIn``
     - in
     - ``v_i[5]``
     - V lane I, bit 5
   * - 7
     - ``pad_v_i_4``
     - ``sg13g2_IOPadIn``
     - in
     - ``v_i[4]``
     - V lane I, bit 4
   * - 8
     - ``pad_v_i_3``
     - ``sg13g2_IOPadIn``
     - in
     - ``v_i[3]``
     - V lane I, bit 3
   * - 9
     - ``pad_v_i_2``
     - ``sg13g2_IOPadIn``
     - in
     - ``v_i[2]``
     - V lane I, bit 2
   * - 10
     - ``pad_v_i_1``
     - ``sg13g2_IOPadIn``
     - in
     - ``v_i[1]``
     - V lane I, bit 1
   * - 11
     - ``pad_v_i_0``
     - ``sg13g2_IOPadIn``
     - in
     - ``v_i[0]``
     - V lane I, bit 0, and scan input of chain 2 in test mode
   * - 12
     - ``pad_v_q_7``
     - ``sg13g2_IOPadIn``
     - in
     - ``v_q[7]``
     - V lane Q, bit 7
   * - 13
     - ``pad_v_q_6``
     - ``sg13g2_IOPadIn``
     - in
     - ``v_q[6]``
     - V lane Q, bit 6
   * - 14
     - ``pad_v_q_5``
     - ``sg13g2_IOPadIn``
     - in
     - ``v_q[5]``
     - V lane Q, bit 5
   * - 15
     - ``pad_v_q_4``
     - ``sg13g2_IOPadIn``
     - in
     - ``v_q[4]``
     - V lane Q, bit 4
   * - 16
     - ``pad_v_q_3``
     - ``sg13g2_IOPadIn``
     - in
     - ``v_q[3]``
     - V lane Q, bit 3
   * - 17
     - ``pad_v_q_2``
     - ``sg13g2_IOPadIn``
     - in
     - ``v_q[2]``
     - V lane Q, bit 2
   * - 18
     - ``pad_v_q_1``
     - ``sg13g2_IOPadIn``
     - in
     - ``v_q[1]``
     - V lane Q, bit 1
   * - 19
     - ``pad_v_q_0``
     - ``sg13g2_IOPadIn``
     - in
     - ``v_q[0]``
     - V lane Q, bit 0, and scan input of chain 3 in test mode
   * - 20
     - ``pad_vdd_n1``
     - ``sg13g2_IOPadVdd``
     - supply
     - VDD
     - core supply
   * - 21
     - ``pad_vss_n1``
     - ``sg13g2_IOPadVss``
     - supply
     - VSS
     - core ground

East edge
~~~~~~~~~

From the northeast corner, running south.

.. list-table::
   :header-rows: 1
   :widths: 5 20 22 8 13 32

   * - No.
     - Instance
     - Cell
     - Dir
     - Port
     - Function
   * - 1
     - ``pad_iovdd_e0``
     - ``sg13g2_IOPadIOVdd``
     - supply
     - IOVDD
     - pad supply
   * - 2
     - ``pad_iovss_e0``
     - ``sg13g2_IOPadIOVss``
     - supply
     - IOVSS
     - pad ground
   * - 3
     - ``pad_clk_out``
     - ``sg13g2_IOPadOut30mA``
     - out
     - ``clk_out``
     - recorder clock, ``clk_sample`` inverted
   * - 4
     - ``pad_out_valid``
     - ``sg13g2_IOPadOut30mA``
     - out
     - ``out_valid``
     - record beat valid
   * - 5
     - ``pad_out_data_15``
     - ``sg13g2_IOPadOut30mA``
     - out
     - ``out_data[15]``
     - record stream, bit 15
   * - 6
     - ``pad_out_data_14``
     - ``sg13g2_IOPadOut30mA``
     - out
     - ``out_data[14]``
     - record stream, bit 14
   * - 7
     - ``pad_out_data_13``
     - ``sg13g2_IOPadOut30mA``
     - out
     - ``out_data[13]``
     - record stream, bit 13
   * - 8
     - ``pad_out_data_12``
     - ``sg13g2_IOPadOut30mA``
     - out
     - ``out_data[12]``
     - record stream, bit 12
   * - 9
     - ``pad_out_data_11``
     - ``sg13g2_IOPadOut30mA``
     - out
     - ``out_data[11]``
     - record stream, bit 11
   * - 10
     - ``pad_out_data_10``
     - ``sg13g2_IOPadOut30mA``
     - out
     - ``out_data[10]``
     - record stream, bit 10
   * - 11
     - ``pad_out_data_9``
     - ``sg13g2_IOPadOut30mA``
     - out
     - ``out_data[9]``
     - record stream, bit 9
   * - 12
     - ``pad_out_data_8``
     - ``sg13g2_IOPadOut30mA``
     - out
     - ``out_data[8]``
     - record stream, bit 8
   * - 13
     - ``pad_out_data_7``
     - ``sg13g2_IOPadOut30mA``
     - out
     - ``out_data[7]``
     - record stream, bit 7
   * - 14
     - ``pad_out_data_6``
     - ``sg13g2_IOPadOut30mA``
     - out
     - ``out_data[6]``
     - record stream, bit 6
   * - 15
     - ``pad_out_data_5``
     - ``sg13g2_IOPadOut30mA``
     - out
     - ``out_data[5]``
     - record stream, bit 5
   * - 16
     - ``pad_out_data_4``
     - ``sg13g2_IOPadOut30mA``
     - out
     - ``out_data[4]``
     - record stream, bit 4
   * - 17
     - ``pad_out_data_3``
     - ``sg13g2_IOPadOut30mA``
     - out
     - ``out_data[3]``
     - record stream, bit 3, and scan output of chain 3 in test mode
   * - 18
     - ``pad_out_data_2``
     - ``sg13g2_IOPadOut30mA``
     - out
     - ``out_data[2]``
     - record stream, bit 2, and scan output of chain 2 in test mode
   * - 19
     - ``pad_out_data_1``
     - ``sg13g2_IOPadOut30mA``
     - out
     - ``out_data[1]``
     - record stream, bit 1, and scan output of chain 1 in test mode
   * - 20
     - ``pad_out_data_0``
     - ``sg13g2_IOPadOut30mA``
     - out
     - ``out_data[0]``
     - record stream, bit 0, and scan output of chain 0 in test mode
   * - 21
     - ``pad_vdd_e0``
     - ``sg13g2_IOPadVdd``
     - supply
     - VDD
     - core supply
   * - 22
     - ``pad_vss_e0``
     - ``sg13g2_IOPadVss``
     - supply
     - VSS
     - core ground

South edge
~~~~~~~~~~

From the southwest corner, running east.

.. list-table::
   :header-rows: 1
   :widths: 5 20 22 8 13 32

   * - No.
     - Instance
     - Cell
     - Dir
     - Port
     - Function
   * - 1
     - ``pad_clk_core``
     - ``sg13g2_IOPadIn``
     - in
     - ``clk_core``
     - core clock, 120 MHz, and the clock of all flops in test mode
   * - 2
     - ``pad_rst_n``
     - ``sg13g2_IOPadIn``
     - in
     - ``rst_n``
     - chip reset, active low, asynchronous
   * - 3
     - ``pad_scan_en``
     - ``sg13g2_IOPadIn``
     - in
     - ``scan_en``
     - scan shift enable, 0 in operation
   * - 4
     - ``pad_test_mode``
     - ``sg13g2_IOPadIn``
     - in
     - ``test_mode``
     - test mode, 0 in operation
   * - 5
     - ``pad_vdd_s0``
     - ``sg13g2_IOPadVdd``
     - supply
     - VDD
     - core supply
   * - 6
     - ``pad_vss_s0``
     - ``sg13g2_IOPadVss``
     - supply
     - VSS
     - core ground
   * - 7
     - ``pad_iovdd_s0``
     - ``sg13g2_IOPadIOVdd``
     - supply
     - IOVDD
     - pad supply
   * - 8
     - ``pad_iovss_s0``
     - ``sg13g2_IOPadIOVss``
     - supply
     - IOVSS
     - pad ground
   * - 9
     - ``pad_clk_ring``
     - ``sg13g2_IOPadIn``
     - in
     - ``clk_ring``
     - configuration ring clock, 25 MHz
   * - 10
     - ``pad_ring_shift``
     - ``sg13g2_IOPadIn``
     - in
     - ``ring_shift``
     - ring shift enable
   * - 11
     - ``pad_ring_din``
     - ``sg13g2_IOPadIn``
     - in
     - ``ring_din``
     - ring serial data in
   * - 12
     - ``pad_ring_dout``
     - ``sg13g2_IOPadOut16mA``
     - out
     - ``ring_dout``
     - ring serial data out
   * - 13
     - ``pad_ring_alert``
     - ``sg13g2_IOPadOut16mA``
     - out
     - ``ring_alert``
     - high while any drop or long-line sticky bit is set
   * - 14
     - ``pad_iovdd_s1``
     - ``sg13g2_IOPadIOVdd``
     - supply
     - IOVDD
     - pad supply
   * - 15
     - ``pad_iovss_s1``
     - ``sg13g2_IOPadIOVss``
     - supply
     - IOVSS
     - pad ground
   * - 16
     - ``pad_vdd_s1``
     - ``sg13g2_IOPadVdd``
     - supply
     - VDD
     - core supply
   * - 17
     - ``pad_vss_s1``
     - ``sg13g2_IOPadVss``
     - supply
     - VSS
     - core ground
   * - 18
     - ``pad_iovdd_s2``
     - ``sg13g2_IOPadIOVdd``
     - supply
     - IOVDD
     - pad supply
   * - 19
     - ``pad_iovss_s2``
     - ``sg13g2_IOPadIOVss``
     - supply
     - IOVSS
     - pad ground

Supply pads
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - VDD
     - VSS
     - IOVDD
     - IOVSS
     - Signal pads
     - All pads
   * - west
     - 1
     - 1
     - 1
     - 1
     - 18
     - 22
   * - north
     - 2
     - 2
     - 0
     - 0
     - 17
     - 21
   * - east
     - 1
     - 1
     - 1
     - 1
     - 18
     - 22
   * - south
     - 2
     - 2
     - 3
     - 3
     - 9
     - 19
   * - total
     - 6
     - 6
     - 5
     - 5
     - 62
     - 84

Board timing
------------

The functional constraints time each port against its clock at the pins.
The figures below are the board's side of that budget, at the chip's pins,
so skew and flight time on the board come on top. The chip's side holds
0.25 ns of setup and 0.05 ns of hold uncertainty on each clock and 5%
on-chip derates.

.. list-table::
   :header-rows: 1
   :widths: 22 14 20 44

   * - Ports
     - Clock
     - SDC delay, min and max
     - At the pins
   * - ``h_valid``, ``h_i``, ``h_q``, ``v_valid``, ``v_i``, ``v_q``
     - ``clk_sample``, rising
     - input, 1.5 and 5.0 ns
     - stable from 5.0 ns before to 1.5 ns after the capturing edge
   * - ``out_valid``, ``out_data``
     - ``clk_out``, rising
     - output, -1.0 and 4.5 ns
     - the recorder needs 4.5 ns of setup and 1.0 ns of hold
   * - ``ring_shift``, ``ring_din``
     - ``clk_ring``, rising
     - input, 0.0 and 18.0 ns
     - the host drives them at most 18 ns after a rising edge, which
       leaves 22 ns of setup, and changes them no earlier than the edge
   * - ``ring_dout``, ``ring_alert``
     - ``clk_ring``, rising
     - output, 0.0 and 16.0 ns
     - valid within 24 ns of the rising edge, which leaves the host
       16 ns of setup. The host must need no hold time.
   * - ``rst_n``
     - none
     - bounded to 8.33 ns inside the chip, no hold check
     - asynchronous
   * - ``scan_en``, ``test_mode``
     - none
     - held at 0
     - static

Sample inputs
~~~~~~~~~~~~~

The digitizer forwards ``clk_sample`` with the samples, and the chip
captures the sample inputs on its rising edge. The constraints take the
inputs to change between 1.5 and 5.0 ns after the launching edge at the
pins, so each sample must be stable at the pins from 5.0 ns before the
capturing edge until 1.5 ns after it.

The rate of blocks is limited as well. No block is dropped while the first
samples of consecutive blocks of a lane are at least 112 ``clk_sample``
cycles apart (interface manual, Sustained limits).

Recorder outputs
~~~~~~~~~~~~~~~~

``out_valid`` and ``out_data`` are launched by the rising edge of
``clk_sample``, and ``clk_out`` is ``clk_sample`` inverted on a pad of the same cell,
so the recorder samples the data on the rising edge of ``clk_out``, half a
period after the launching edge. Let c be the delay from the falling edge
of ``clk_sample`` at its pad to the rising edge at the ``clk_out`` pad, and
d the delay from the rising edge of ``clk_sample`` at its pad to a change at
an output pad. With ``clk_sample`` at 10 ns and 50% duty cycle, as the
constraints define it, the recorder sees 5 ns + (c - d) of setup and
5 ns - (c - d) of hold. Its 4.5 ns of setup and 1.0 ns of hold therefore
bound c - d to the window -0.5 to 4.0 ns.

``make output-window`` measures c - d on the final database at the slow,
typical and fast corners, for the worst bit on each side, and requires
0.5 ns of margin to each end of the window. On run r19's final database
c - d lies between 0.511 ns (fast corner) and 2.289 ns (slow corner), 1.011
and 1.711 ns inside the window (run r13: 0.462 to 2.289 ns). The timing
models give the window on signoff's parasitics and cell Liberty (Hand-off
views, Timing models).

Configuration ring
~~~~~~~~~~~~~~~~~~

The host clocks the ring with ``clk_ring`` at up to 25 MHz. ``ring_shift``
and ``ring_din`` are captured on the rising edge, and ``ring_dout`` and
``ring_alert`` change after it. The specification gives one figure for
each direction (18 ns of input delay and 16 ns of output delay), and the
constraints take 0 ns as the other bound. The interface manual gives the
ring protocol and register map.

Loads and drivers
~~~~~~~~~~~~~~~~~

Each output is timed into a 10 pF board load and each input is driven
by a model of the kit's ``sg13g2_buf_4`` cell, in both modes. The 10 pF lies
above the output pads' Liberty capacitance limit at every corner (2.095 pF
for the 16 mA pad at the slow corner). The delay tables of the 30 mA pads
(``sg13g2_IOPadOut30mA``) reach 30 pF, and those of the 16 mA pads of
``ring_dout`` and ``ring_alert`` (``sg13g2_IOPadOut16mA``) reach 15 pF. The
10 pF lies inside both tables, so sign-off takes the delays from the tables
and holds the output pad pins to the 10 pF of the constraints instead of the
Liberty limit. A heavier board load is not covered by the sign-off.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 12 22 14 52

   * - Clock
     - Pad
     - Frequency
     - Source and use
   * - ``clk_core``
     - south edge, at the southwest corner
     - 120 MHz
     - the board. Block reader, range gain, codebooks, trellis,
       traceback and the packer's write side. In test mode, all flops.
   * - ``clk_sample``
     - west edge, at the northwest corner
     - 100 MHz
     - forwarded by the digitizer with the samples. Sample capture,
       input buffer writes, block statistics and the output port.
   * - ``clk_ring``
     - south edge, ninth from the southwest corner
     - 25 MHz
     - the host, with the ring data. Configuration ring, shadow and
       status holding registers.
   * - ``clk_out``
     - east edge, third from the northeast corner
     - 100 MHz
     - ``clk_sample`` inverted by one cell and forwarded to the recorder.
       Clocks nothing on the chip.

``clk_core``, ``clk_sample`` and ``clk_ring`` are asynchronous to one
another, and the board may derive them from independent sources.
``clk_out`` is synchronous to ``clk_sample``. The frequencies in the
table are the highest allowed, and the interface manual (Clocks and
resets) gives the ratios that the three input clocks must keep.

In test mode, clock multiplexers replace ``clk_sample`` and ``clk_ring``
by ``clk_core``, so ``clk_out`` then carries ``clk_core`` inverted.

Crossings
~~~~~~~~~

``rst_n`` reaches only the reset synchronizers. Every crossing between the
asynchronous domains ends in a two-flop synchronizer or is data held stable
while a synchronized signal qualifies it. The sign-off configuration lists
each with its scheme, and signoff's crossings check finds every crossing of
the final netlist and holds it to the structure of its scheme.

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - Scheme
     - Signals
     - Handling
   * - synchronizer
     - toggles of the ring handshakes (``load_toggle``, ``clear_toggle``,
       ``core_request``, ``core_ack``, ``sample_request``, ``sample_ack``),
       Gray counters of the block metadata queues (``push_gray``,
       ``release_gray``) and of the packer buffer (``read_slot_gray``,
       ``write_slot_gray``), ``sweep_done``, the soft reset bits
       (``core_soft_reset``, ``sample_soft_reset``) and each domain's reset
       into the other domain (``core_domain_rst_n``,
       ``sample_domain_rst_n``)
     - two-flop synchronizer in the receiving domain
   * - reset
     - ``rst_n``
     - reset synchronizers only
   * - qualified
     - block metadata queue entries
     - written on or before the ``clk_sample`` edge on which ``push_gray``
       moves, and read by the core two ``clk_core`` cycles after the first
       synchronizer stage takes the new count, so they have settled within
       the 8.33 ns to which the constraints bound their paths
   * - qualified
     - ring shadow registers (``config_shadow``)
     - stable while the core copies them, a fixed delay after the
       synchronized load toggle
   * - qualified
     - core and sample status snapshots (``core_snapshot``,
       ``sample_snapshot``)
     - held at least two ``clk_ring`` cycles under their request toggle
       before the ring takes them into the holding registers, which is why
       the paths from ``clk_core`` and ``clk_sample`` to ``clk_ring`` are
       bounded to the 40 ns ring period

The constraints bound each path between two clocks as below, without
clock latency, and drop its hold check.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Maximum delay
   * - ``clk_sample``
     - ``clk_core``
     - 8.33 ns
   * - ``clk_core``
     - ``clk_sample``
     - 8.33 ns
   * - ``clk_ring``
     - ``clk_core``
     - 8.33 ns
   * - ``clk_ring``
     - ``clk_sample``
     - 10.0 ns
   * - ``clk_core``
     - ``clk_ring``
     - 40.0 ns
   * - ``clk_sample``
     - ``clk_ring``
     - 40.0 ns

Reset
-----

``rst_n`` is the only reset that is asserted asynchronously. It is
released through a two-flop reset synchronizer in each domain, so a domain
leaves reset on edges of its clock, and each clock must run for its domain
to leave reset. No minimum pulse width is specified. The project's
four-state check, an RTL simulation, holds ``rst_n`` low for 200 ns with
the three clocks running and finds no control output at X or Z after reset
(run r13). ``rst_n`` clears ``out_valid`` and ``out_data`` asynchronously,
and a soft reset clears them at a rising edge of ``clk_sample``. Both stay
0 while the stream logic of the sample domain is in reset, and
``out_data`` is 0 whenever ``out_valid`` is 0.

After power-up the sequence is:

1. Hold ``rst_n`` low with ``clk_core``, ``clk_sample`` and ``clk_ring``
   running and with ``scan_en`` and ``test_mode`` at 0.
2. Release ``rst_n``. The ring ignores the first two rising edges of
   ``clk_ring`` and shifts from the third.
3. Write the configuration through the ring. The core takes a copy within
   1 us of the load.
4. Meanwhile the core clears the valid bit of each gain memory word,
   which ends within 520 ``clk_core`` cycles (4.33 us at 120 MHz) after
   ``rst_n`` rises, and then sets ``ready`` (ring bit 133), which the host
   reads through the ring.
5. Start the lines. A line is accepted when it starts at least 16
   ``clk_sample`` cycles after both domains' stream logic has left reset
   and after the sweep. A line that starts earlier is either taken whole or
   ignored whole.

The ring bits ``core_soft_reset`` (bit 109) and ``sample_soft_reset``
(bit 110) each hold one domain in reset while they are 1, and either one
resets the stream logic of both domains. Each bit reaches its domain
through a two-flop data synchronizer, and each domain's reset reaches the
other domain through another. The stream logic of both domains therefore
enters and leaves reset on edges of its own clock, within four
``clk_core`` cycles plus four ``clk_sample`` cycles after the ring load
that sets or clears the bit. Records not yet sent are lost whole. A record
being sent when the reset starts is cut, with ``out_valid`` falling before
its last beat, and the recorder must discard it. The configuration, the
gain memory and its valid bits, the drop counters and the sticky status
bits are kept, and no sweep follows. A sample that arrives before the load
still reaches the drop counters and clip bits. The ring domain itself is
reset only by ``rst_n``.

Test mode and scan
------------------

``test_mode`` and ``scan_en`` are 0 in operation and must be held there on
the board. With ``test_mode`` at 1:

- ``clk_core`` clocks all flops through the clock multiplexers.
- The reset synchronizers and the stream reset flops hold their outputs
  inactive, so neither ``rst_n`` nor the soft reset bits have an effect.
- ``out_data[3:0]`` carry the four scan chain outputs in place of the
  record stream.
- ``clk_out`` carries ``clk_core`` inverted.

``scan_en`` at 1 shifts the chains and also opens the clock gates
(``sg13g2_slgcp_1``, whose scan enable is on ``scan_en``). The chain inputs
share the functional sample pads, each buffered at its pad, and the chain
outputs pass through a multiplexer ahead of their ``out_data`` pads.

.. list-table::
   :header-rows: 1

   * - Chain
     - Scan input
     - Scan output
     - Flops (run r19)
   * - 0
     - ``h_i[0]``
     - ``out_data[0]``
     - 1,935
   * - 1
     - ``h_q[0]``
     - ``out_data[1]``
     - 1,935
   * - 2
     - ``v_i[0]``
     - ``out_data[2]``
     - 1,934
   * - 3
     - ``v_q[0]``
     - ``out_data[3]``
     - 1,934

The ports of each chain are fixed, but the flops and their order are
chosen at placement. The flops are sorted along a Hilbert curve over the
core and cut into four chains that differ by one flop at most, each
synchronizer's first stage placed right before its second, so another
placement may change the lengths. The flow writes the chains to
``results/ihp-sg13g2/baq_chip/base/scan_chains.json`` in its build
folder, each with its scan input and output, its length and its flops from
the scan input on. This file is not part of the hand-off.

``make scan-check`` simulates a shift through all four chains of the placed
netlist at gate level, and ``make scan-check-final`` does the same on the
final netlist with the clock tree and the ECO's delay cells. Both passed in
run r13. ``make scan-check-bad`` must fail on a chain that skips one flop.

The shift constraints run ``clk_core`` at 40 ns (25 MHz) with the same
uncertainty, derates, loads and drivers as the functional mode. The tester
drives the data inputs at most 8 ns after a rising edge of ``clk_core`` and
strobes the outputs (``clk_out``, ``out_valid``, ``out_data``,
``ring_dout``, ``ring_alert``) with 8 ns of setup to the next rising edge
and no hold. ``rst_n`` is bounded to 40 ns.

Power
-----

Power is taken at the typical corner (1.20 V, 25 C) from two bench runs
on the final netlist. The workload sends echo lines of 1,000 to 3,000
samples in both lanes at 100 MS/s with gaps down to the sustained limit. The virus sends full-scale uniform I and Q in both lanes in trellis
mode, in 32-block lines with one-cycle gaps, mostly in fixed codes, and is
the power case of the sign-off. ``make virus-power`` compares the two on the
same netlist, with the activity of each whole run and the extracted
parasitics. Static IR drop is judged at the virus power on VDD and VSS.
The limit of 1.6% is 2% at 1.25 times the virus power, since static drop
scales linearly with the current.

.. list-table::
   :header-rows: 1
   :widths: 40 22 38

   * - Figure
     - Limit
     - Run r13
   * - power on ``test=virus``, sign-off
     - reported
     - 132.6 mW (typical corner)
   * - virus against workload (``make virus-power``)
     - virus above workload
     - 133.5 mW against 122.2 mW
   * - static IR drop at the virus power, sign-off
     - 1.6%
     - 0.67% on VDD (8.03 mV), 0.63% on VSS (7.52 mV)
   * - static IR drop at 1.25 times the virus power (``make ir-margin``)
     - 2% (24 mV)
     - 0.84% on VDD (10.03 mV), 0.78% on VSS (9.40 mV)

The figures of the closing run are given in the README's targets table.

Hand-off views
--------------

``make handoff`` writes the views into ``build/handoff`` from the final
database under ``build/flow`` (``HANDOFF_FLOW`` names another) and from
signoff's output for that database (``build/signoff/baq_chip``).
It ends with a ``MANIFEST`` of the SHA-256 sums of the files. ``make
handoff-check`` reads each view with the tool that uses it, times the
netlist in both modes against signoff's figures of the same database, and
computes the recorder's window from the timing models. ``make
handoff-check-bad`` spoils each view in a copy and passes only when all
nine items of the check fail on it.

The cell Liberty of each corner is the flow platform's copy, which the flow
and signoff read. The kit's own copy in ``libs.ref`` is a later revision
whose flop and gate tables differ, and on this chip it moves the worst
slack by up to 40 ps. The pad and SRAM Liberty are the kit's.

.. list-table::
   :header-rows: 1
   :widths: 14 24 32 30

   * - View
     - Files
     - Made by
     - Checked by (``handoff-check`` item)
   * - layout
     - ``gds/baq_chip.gds``
     - copy of the sealed and filled ``6_final.gds``
     - ``gds``: KLayout reads it, and its one top cell ``baq_chip``
       covers the 2,460 um die
   * - netlist
     - ``netlist/baq_chip.v``
     - ``write_verilog`` from the final database, cells without signal
       pins left out
     - ``timing``, ``shift`` and ``activity`` link it in OpenROAD
   * - power-aware netlist
     - ``netlist/baq_chip_pg.v``
     - ``write_verilog -include_pwr_gnd``, fill and I/O fillers left out
     - ``pg-netlist``: OpenROAD links it on the kit's LEF, each cell's
       count equals the database's, and no supply pin is open
   * - abstract
     - ``lef/baq_chip.lef``
     - ``write_abstract_lef -bloat_occupied_layers``
     - ``lef``: OpenROAD reads it on the kit's technology LEF, and the
       macro is 2,460 um square
   * - timing models
     - ``lib/baq_chip_<corner>.lib`` (late) and
       ``lib/baq_chip_<corner>_early.lib`` (early) for slow, typical and
       fast
     - ``write_timing_model`` in one session per corner, with the
       functional SDC, signoff's SPEF of the corner and propagated clocks,
       then output arcs, pad capacitances and supply pins from the same
       session (Timing models)
     - ``liberty``: OpenSTA reads all six, each holds cell ``baq_chip``
       with a capacitance at every signal pin and ``clk_out`` timed from
       ``clk_sample``, and the ``clk_sample`` to ``out_data[0]`` delay
       falls from slow to typical to fast. ``window``: the recorder's
       window from each pair agrees with the database's
   * - parasitics
     - ``spef/baq_chip_slow_1p08V_125C.spef``,
       ``spef/baq_chip_typ_1p20V_25C.spef``,
       ``spef/baq_chip_fast_1p32V_m40C.spef``
     - signoff's extraction of each RC corner, copied
     - ``timing`` and ``shift``: each read with the netlist, one corner
       per session (Timing of the netlist)
   * - constraints
     - ``sdc/func.sdc``, ``sdc/shift.sdc``
     - copies of the project's constraints
     - ``timing`` (``func.sdc``) and ``shift`` (``shift.sdc``)
   * - virus activity
     - ``activity/baq_chip_virus.saif``
     - ``make virus-activity``: the ``virus`` bench run in Verilator on
       the final netlist, scope ``activity_top/bench/dut``
     - ``activity``: OpenROAD reads it on the netlist with the typical
       Liberty, and at least 95% of the pins and ports are annotated
   * - IR maps
     - ``ir/ir_VDD.png``, ``ir/ir_VSS.png``, ``ir/ir_summary.txt``
     - ``make ir-maps``: signoff's static IR solution drawn over the
       layout, with the drop at the virus power and at 1.25 times it for
       the die and for regions of the floorplan
     - ``ir-maps``: the summary gives the die drop of both rails, and both
       pictures decode

Timing models
~~~~~~~~~~~~~

Each corner has a pair of models, one cell ``baq_chip`` each.
``baq_chip_<corner>.lib`` holds the late delays and
``baq_chip_<corner>_early.lib`` the early ones, and a timer reads them as
the maximum and minimum library of the corner (``read_liberty -max`` and
``-min``). A Liberty arc holds one delay, and at one corner the early and
late delays of the output paths differ by about 0.1 ns, since the kit
gives most pin capacitances as a range. The two files differ only in the
output arcs.

Both are written in a session that holds that corner alone, since with
several corners loaded the fast model was written with slow delays. Inputs
carry setup and hold arcs to their clocks, and each clock pin carries the
early and late latency of its tree. The output arcs are measured on the
database at each load of the output pads' tables, without derates, as the
output window is measured. ``out_valid`` and ``out_data`` are timed from
the rising edge of ``clk_sample``, ``ring_dout`` and ``ring_alert`` from
the rising edge of ``clk_ring``, and ``clk_out`` has one negative-unate
arc from ``clk_sample``. A board timer that creates ``clk_out`` as a
generated clock of ``clk_sample`` at that pin therefore takes its latency
from the model. Every arc counts from the chip's pin, so the board's own
driver comes on top.

The models cover the functional mode only. The shift mode is a tester
mode at 25 MHz with every port on ``clk_core``, and a model of it would be
another cell of the same name, which a board timer would have to be given
in place of this one. ``scan_en`` and ``test_mode`` are held at 0 by case
analysis and carry no arcs. The shift mode is timed on the netlist instead
(Timing of the netlist).

Each signal pin carries the capacitance of its pad cell's ``pad`` pin in
the kit's pad Liberty of the corner. The kit gives no capacitance at the
pin of an output pad, so the outputs carry that of the bidirectional pad
of the same drive, which holds the same driver, clamps and diodes and the
receiver besides, and so bounds it from above. A timer adds an output
pin's own capacitance to the load that the pin drives, so the load axis
of each output table is moved up by it and every delay stays the one
measured. The supply ports are ``pg_pin`` groups at the corner's
voltages.

.. list-table:: Pin capacitance in pF
   :header-rows: 1

   * - Pins
     - Pad cell (figure from)
     - slow
     - typical
     - fast
   * - inputs
     - ``sg13g2_IOPadIn``
     - 0.221 (0.195 to 0.244)
     - 0.221 (0.195 to 0.242)
     - 0.221 (0.196 to 0.240)
   * - ``clk_out``, ``out_valid``, ``out_data``
     - ``sg13g2_IOPadOut30mA`` (``sg13g2_IOPadInOut30mA``)
     - 0.366
     - 0.354
     - 0.345
   * - ``ring_dout``, ``ring_alert``
     - ``sg13g2_IOPadOut16mA`` (``sg13g2_IOPadInOut16mA``)
     - 0.272
     - 0.265
     - 0.260

The recorder's window follows from the models. ``handoff-check``'s
``window`` item reads the pair of each corner in OpenSTA, drives
``clk_sample`` and loads the outputs as the functional constraints do,
and takes c and d as defined under Recorder outputs, counted from the late
arrival at ``clk_sample``. It runs the output window's own measurement
(``scripts/output_window.tcl``) on the database with the same Liberty and
the hand-off's SPEF of the corner, and fails if either end of c - d
differs by more than 10 ps.

``make output-window`` takes the flow's nominal extraction at every corner
and the kit's ``libs.ref`` cell Liberty, where the models and signoff take
signoff's extraction of each corner and the flow platform's cell Liberty.
The item reports its figures beside the others. The difference is that of
its inputs, and it does not fail the item.

.. list-table:: Recorder window, c - d in ns (run r19)
   :header-rows: 1

   * - Corner
     - Models
     - Database, same inputs
     - ``make output-window``
     - Margins of the models to -0.5 and 4.0 ns
   * - slow
     - 1.213 to 2.199
     - 1.213 to 2.199
     - 1.162 to 2.289
     - 1.713 and 1.801
   * - typical
     - 0.808 to 1.635
     - 0.808 to 1.635
     - 0.749 to 1.691
     - 1.308 and 2.365
   * - fast
     - 0.567 to 1.235
     - 0.567 to 1.235
     - 0.511 to 1.277
     - 1.067 and 2.765

Timing of the netlist
~~~~~~~~~~~~~~~~~~~~~

``handoff-check``'s ``timing`` and ``shift`` items time ``baq_chip.v`` in
OpenROAD, one session for each mode and corner, with the corner's Liberty,
its SPEF from the hand-off and the mode's SDC. Each session reads the SPEF
and then the SDC, propagates the clocks and checks recovery, removal and
clock gating on chip variation, as signoff does. The worst setup and hold
of each session must lie within 10 ps of signoff's figures for that mode
and corner (``setup_slack_<mode>_<corner>_ns`` and
``hold_slack_<mode>_<corner>_ns`` in signoff's ``report.json``, which are
the least slack of signoff's session in
``timing/<mode>/<corner>/sta.tsv``). A figure that misses fails the item,
with its worst path beside signoff's. Until ``report.json`` is written,
the items take the figures from the sessions' files.

On run r19's database the twelve figures equal signoff's to the
picosecond.

.. list-table:: Worst slack in ns, hand-off netlist against signoff (run r19)
   :header-rows: 1

   * - Mode
     - Corner
     - Setup
     - Setup, signoff
     - Hold
     - Hold, signoff
   * - ``func``
     - slow
     - +0.369
     - +0.369
     - +0.221
     - +0.221
   * - ``func``
     - typical
     - +0.654
     - +0.654
     - +0.162
     - +0.162
   * - ``func``
     - fast
     - +0.537
     - +0.537
     - +0.087
     - +0.087
   * - ``shift``
     - slow
     - +1.620
     - +1.620
     - +0.221
     - +0.221
   * - ``shift``
     - typical
     - +5.414
     - +5.414
     - +0.159
     - +0.159
   * - ``shift``
     - fast
     - +7.393
     - +7.393
     - +0.076
     - +0.076

Power-aware netlist
~~~~~~~~~~~~~~~~~~~

``baq_chip_pg.v`` holds every cell of the database that has supply pins,
the supply pads and corner cells included, with each supply pin on
``VDD``, ``VSS``, ``IOVDD`` or ``IOVSS`` and those four as ports. The fill
cells and I/O fillers are left out, since they carry no signal and the GDS
holds them. The bond pads stay, on their pad's signal net. The cells that
the route stage adds sit on the rails but are not joined to the supply
nets in the database, so the database's own global connections are
applied before the netlist is written. ``handoff-check``'s ``pg-netlist``
item links the netlist in OpenROAD on the kit's LEF, compares the count of
each cell with the database's, and fails on an unconnected supply pin.

.. list-table:: Cells of the power-aware netlist (run r19)
   :header-rows: 1

   * - Kind
     - Netlist
     - Database
   * - standard cells
     - 69,277
     - 69,277
   * - antenna cells
     - 572
     - 572
   * - SRAM macros
     - 9
     - 9
   * - signal pads
     - 62
     - 62
   * - supply pads
     - 22
     - 22
   * - corner cells
     - 4
     - 4
   * - bond pads
     - 84
     - 84
   * - fill cells
     - left out
     - 232,855
   * - I/O fillers
     - left out
     - 70

The 70,030 cells of the netlist have 140,077 supply pins, all connected.

Known limits
~~~~~~~~~~~~

- The timing models cover the functional mode only (Timing models).
- The outputs' capacitance in the models is that of the bidirectional
  pad, an upper bound (Timing models).
- ``make output-window`` reads other Liberty and parasitics than the
  models and signoff, and its ends of c - d lie up to 90 ps from the
  models' on run r19. Both leave at least 1.0 ns to each end of the
  recorder's window.
- The SRAMs' fast Liberty is characterized at -55 C, and the rest of the
  fast corner at -40 C.
- The abstract obstructs all layers from Metal1 to TopMetal2 over the
  whole die inside the seal ring margin (70 to 2,390 um), so it shows the
  pins and nothing of the inside. The signal pins are the 70 um bond pads
  on TopMetal2, and the supply pins carry their bond pads with some ring
  and strap shapes.
- ``baq_chip.v`` leaves out every cell without signal pins, the 22 supply
  pads and the four corner cells among them. ``baq_chip_pg.v`` holds them.

Open items
----------

The chip is not signed off. The sign-off pending list (``signoff/pending``)
holds every failing item with its figure and run, and the README's status
paragraph and targets table give the state of the latest runs. Release 2.0
is the declared release: a new layout of the RTL with the clipping status
bits and the stream resets on their own clocks (run r29). Its full
``signoff run signoff/baq_chip.toml --record`` ended SIGNOFF OPEN with
only signoff's signal-layer item open, every project check passed, and
the hand-off views were written from its database and read back by
``make handoff-check`` (9 of 9).
The figures of this manual that name run r13, r18 or r19 are those of
release 1.0 or 1.1 and were not taken again on release 2.0's database,
except where the README's tables give release 2.0's. Open at run r29:

- signoff's signal-layer item, which counts the bond pad ports (tool row;
  ``make signal-layers`` stands in);
- the crossing goal: 132 nets cross a macro at placement with a detour
  over 100 um, against the goal of none.
