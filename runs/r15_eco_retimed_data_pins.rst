r15 ECO that mends hold at the data pins of retimed registers
============================================================

Commit 5e59e4d changes the shift round of the ECO only, against r14
(commit 7fcf555): the first round writes the functional setup slack of
every register data pin with less than 0.3 ns of functional hold, beside
the sample port registers, and the shift round gives the data pins of the
registers below its new clock buffers and below a tapped multiplexer, and
of the port registers, delay cells where their shift hold is under 0.13 ns,
within that setup slack less 0.1 ns.

As for r14, the run took r11's build up to the routed and filled database
into a checkout of the commit, ran ``make gds route-image``, then
``signoff run signoff/baq_chip.toml --only timing`` and ``make
clock-tree`` on the final database.

ECO (the first round's lines are those of r14, but for the figure file)::

   ECO: functional setup of 4556 register data pins written for the shift round
   ECO2 tap u_clk_sample_mux.u_cell: 907 registers from 2.559-3.090 to
        2.757-3.288 ns with 1 delay cells (sg13g2_dlygate4sd1_1)
   ECO2: 1281 retimed or port register data pins; 116 delay cells at 114 of
        them, up to 0.867 ns of their functional setup spent; 0 short of
        setup, 2 without a figure
   ECO2: 306 delay cells on scan data inputs, 1060 nets changed, 1254 to route
   ECO2 after   setup 1.622 hold -0.020 setup_violations 0 hold_violations 10
   ECO2 after   shift arrivals 2.728 to 3.385 ns, skew 0.656 ns

The two data pins without a figure are the first stages of two
synchronizers into the sample domain (``u_clear_sample_sync``,
``u_sample_ack_sync``), which the functional mode times as crossings, not
for hold. The ten misses after routing, in the ECO's own view, were at the
H lane's I survivor SRAM (``A_DIN`` and ``A_ADDR``), whose clock pin is a
load of the shift round's new clock buffer ``eco_clock_buffer19700``.

Results
-------

``signoff run --only timing``: SIGNOFF FAIL, 7 passed; failed: slack::

   pass setup/func/slow_1p08V_125C  0.32528 ns, step_first to code_bits[3]
   pass hold/func/slow_1p08V_125C   0.03266 ns, survivor[5] to the survivor
        SRAM's A_DIN[5]
   fail hold/func/fast_1p32V_m40C   -0.02693 ns, table_next[3][0] to
        table_copy[2][10]/SCD; 16 of 15404 endpoints miss, by 0.2076 ns in all
   fail hold/shift/fast_1p32V_m40C  -0.026931 ns, the same path; 16 of 15849
   fail pending/setup/func/slow_1p08V_125C  nothing fails under the
        pending row: remove the row

Clocks (clock-pin slew at typical 139.28 ps), electrical, sdc,
constrained and exceptions pass. ``make clock-tree``: PASS, insertion
3.161 ns, skew 0.597 ns in both modes (limit 0.6).

Diagnosis
---------

The misses are now at scan data inputs (``SCD``) of the ``table_copy``
registers, which the data-pin mending leaves to the scan-input loop. That
loop brought them to 0.13 ns of hold before routing, with the capture
clock read through ``eco_clock_buffer19700`` on a net without a wire. Once
routed, the buffer drives 210 fF, and the wire to the next clock buffer
(``clock_balance17910``) adds about 0.1 ns, so their capture clock came
about 0.15 ns later than timed. No margin set before routing covers such a
shift reliably, since it depends on where the router takes the new clock
net.

Fix for the next run (commit efbce8d): a third ECO round
(``flow/eco_hold.tcl``) reads the extraction of the second round's routed
database and gives each endpoint under 0.05 ns of hold a delay cell at its
pin, a scan input freely and a data pin within its functional setup; only
the nets that it changes are routed again. Commit 07095bc before it also
takes the SRAMs below the new clock buffers into the second round's
data-pin mending, with each delay cell at its pin. The setup row leaves
``signoff/pending``, since setup is met in r14 and r15.
