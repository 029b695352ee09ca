r12 ECO on the RC corners, with slew margins and typical clock slew
===================================================================

Commit 7000dab changes the ECO stage only: its extraction is written at
nominal and scaled for the slow and fast corners (resistance and
capacitance by 1.11 and 0.89), the first round repairs slew and
capacitance 20% inside their limits and setup with 0.1 ns of margin, and
the second round buffers clock nets against 0.135 ns at typical as well as
0.22 ns at slow and centres the shift-mode registers behind each clock
multiplexer on the ``clk_core`` spread. The run took r11's build up to the
routed and filled database into a checkout of 7000dab, with the project
path in the stage settings rewritten and the stamps dated in order, so
that ``make signoff`` redid the ECO and everything after it and nothing
before.

ECO::

   ECO before   setup -0.451 hold 0.007 setup_violations 3 hold_violations 0
   ECO repaired setup 0.106 hold 0.101 setup_violations 0 hold_violations 0
   ECO: 199 nets changed, 200 nets without wires
   ECO2 before  setup 1.851 hold -0.070 setup_violations 0 hold_violations 9
   ECO2 before  shift arrivals 2.568 to 3.335 ns, skew 0.766 ns
   ECO2: 2 clock nets get a buffer beside their registers
   ECO2 tap u_clk_sample_mux.u_cell: 907 registers from 2.568-3.100 to
        2.742-3.273 ns with 2 delay cells; clk_core registers 2.733-3.335 ns
   ECO2: 46 delay cells on scan data inputs, 566 nets to route
   ECO2 after   setup 1.658 hold -0.048 setup_violations 0 hold_violations 1
   ECO2 after   shift arrivals 2.757 to 3.407 ns, skew 0.650 ns

(The ECO's arrivals carry the SDC's 5% derates and the scaled
capacitance; the project's clock-tree check takes them without either.)

Sign-off
--------

The full ``signoff run --record`` judged every group but the DRC decks;
its DRC was stopped after 1 h 20 min, to free the cores for run r13, so
r12 has no verdict line and its ``runs/signoff.csv`` was not kept. What it
printed::

   PASS  electrical  19 of 19 items
   PASS  clocks      13 of 13 items
   FAIL  slack       setup/func/slow_1p08V_125C: -0.23326 ns, step_first to
                     code_bits[3]; 2 of 15850 endpoints miss, by 0.3639 ns in all
                     hold/func/fast_1p32V_m40C: -0.009162 ns,
                     u_lane_h.u_tcq_i.u_traceback.table_next[6][10] to
                     table_copy[4][10]/SCD; 7 of 15404 endpoints miss
                     hold/shift/typ_1p20V_25C: -0.000673 ns, v_valid to
                     u_lane_v.u_sample_capture.pad_valid/D; 1 endpoint
                     hold/shift/fast_1p32V_m40C: -0.058819 ns, v_valid to
                     u_lane_v.u_sample_capture.pad_valid/D; 8 endpoints miss
   OPEN  routing     top_layer only (the tool row)
   PASS  parasitics, LVS (25 of 25), rtl, power, IR, antenna, crossings,
         constrained, sdc, exceptions, macros, gatesim

What it showed
--------------

- Electrical and clocks pass: the 20% margins cleared the slew and
  capacitance pins, and the two typical-corner clock pins of r11
  (``block_level16[46]`` and its neighbour, 192.69 ps) got their buffer.
- Setup still misses by -0.233 ns at the same two endpoints. The first
  round read -0.451 ns on the scaled parasitics, resized two buffers on the
  path and read +0.106 ns; an STA session on the final database with the
  round's own scaled SPEF reads -0.24 ns, and with signoff's SPEF -0.23 ns.
  The resized buffers' nets had been timed on their global-route estimate,
  which read far shorter than the routed wires, and those wires stayed as
  they were. Run r13 reads the extracted wires again after each repair.
- Functional hold misses by -0.009 ns at 7 scan data inputs behind the two
  newly buffered clock nets: the shift round brought them to 0.1 ns before
  their delay cells' nets were routed, and they read 0.02 ns once routed
  (on this round's minimum RC) and -0.009 ns in signoff. An STA session on
  the final database read the same slack at each scan data input in both
  modes, so the shift round sees what the functional mode sees there.
- Shift hold misses by -0.059 ns at fast from the sample input ports
  (``v_valid`` and others) to the sample capture registers: the two delay
  cells at the sample multiplexer's test input clock those registers 0.17
  ns later in shift, while the tester drives the ports right after the
  ``clk_core`` edge. The same ports carry the samples in functional mode
  with little setup to spare (they are among the worst 30 functional setup
  paths), so their paths cannot be lengthened.
- signoff's corners check notes that its maximum and minimum RC scale the
  capacitance alone (1.12 and 0.88), where this ECO scaled resistance too.
