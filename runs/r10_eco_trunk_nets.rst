r10 ECO that routes the trunk nets whole
========================================

Run r09's ECO left 12 clock nets with the trunk's non-default rule open
(routing, LVS and parasitics failed on them), while its routed database
before the ECO had none. Commit b1730e1 destroys the wires of every net
with a non-default rule in the ECO's second round, so that the router
routes them whole. This run took r09's build up to the routed and filled
database (``5_3_fillcell.odb``) into a checkout of b1730e1, ran ``make gds``
from the ECO stage on (the earlier stamps held with ``make -o``), and then
the full ``signoff run signoff/baq_chip.toml --record`` and the project's
checks. The sign-off configuration was that of commit 97870d5, whose
pending list holds only the tool row.

ECO::

   ECO before   setup -0.107 hold 0.024 setup_violations 2 hold_violations 0
   ECO repaired setup 0.314 hold 0.100 setup_violations 0 hold_violations 0
   ECO2 before  setup 1.949 hold -0.061 (shift), 11 hold misses
   ECO2: 73 delay cells on scan data inputs, 419 nets changed, 547 nets to route
   ECO2 after   setup 1.970 hold 0.037; 0 clock nets over 0.22 ns

The first round repeats r09's exactly. The second round routed 547 nets in
12 minutes, with the 300 nets of non-default rule among them.

Sign-off
--------

The full ``signoff run --record`` was started at 00:28 and had judged every
group but the DRC decks when the machine was shut down; the run's folder was
lost with it, so there is no verdict line, no ``runs/signoff.csv`` and no
report.json of r10. What it had printed by then::

   PASS parasitics, LVS (25 of 25), rtl, power, ir, antenna
   OPEN routing: only baq_chip:routing:top_layer (the tool row)
   FAIL slack: setup/func/slow_1p08V_125C -0.206 ns at 2 endpoints
   FAIL electrical: 1 slew pin (SRAM A_DIN[6], 0.6056 ns against 0.5952 ns),
        5 capacitance pins (worst 336 fF against 300 fF), 2 more at typical
   FAIL clocks: slew/*/typ_1p20V_25C 192.69 ps against 150 ps at 2 pins
   density: clean (Metal1 36.6%, Metal2 38.27%, Metal3 56.03%,
        Metal4 50.18%, Metal5 51.85%)
   DRC main and extra decks: not finished

The IR figures of the same run (VDD 8.02 mV, 0.669%, at (1633.4, 1383.5) um;
VSS 7.52 mV, 0.626%) are in the physical manual.

The project's checks on the same database::

   PASS check-floorplan: 136 crossing nets, utilization 49.4%
   PASS scan-check, scan-check-final: 4 chains of 1,935/1,935/1,934/1,934 flops
   PASS fourstate: 0 unknown samples in 24,000 strobes
   FAIL clock-tree: insertion 3.107 ns; skew 0.541 ns in func, 0.746 ns in shift
   PASS output-window: c - d 0.511 to 2.295 ns, margins 1.011 and 1.705 ns
   PASS virus-power: virus 133.390 mW, workload 122.134 mW at typical
   not run   ir-margin: it reads signoff's report.json, which was lost
   PASS signal-layers: no signal wire above Metal5, 62 port pins at bond pads

Causes of what is left
----------------------

- Setup: the two misses lie inside the H i traceback
  (``step_first`` to ``code_bits[3]``), not across a macro. The ECO's
  repair read +0.314 ns on the parasitics of its incremental global route,
  and the nets that the second round routed came out longer.
- Slew and capacitance: the ECO repairs with the Liberty limits and no
  margin on estimated parasitics, so a few nets end a little over once
  routed (336 fF against 300 fF; 0.606 ns against 0.595 ns at an SRAM
  data input).
- Clock slew at typical: the ECO buffers clock nets over 0.22 ns at slow,
  which does not cover signoff's 150 ps at typical at two register clock
  pins (192.69 ps).
- Shift-mode skew: the sample registers arrive through the multiplexer tap
  from 2.36 ns, 0.75 ns ahead of the latest core register. The tap was set
  at the tree stage for a window that routing moved.

Each needs one more ECO round on the routed database (a repair margin, a
stricter clock slew and a delay on the tap input), which did not fit this
session.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Class
     - r06
     - r09
     - r10
   * - setup, func, slow
     - -1.865 ns, 110 endpoints
     - -0.213 ns, 2
     - -0.206 ns, 2
   * - slew and capacitance pins, slow
     - 113 and 8
     - 1 and 5
     - 1 and 5
   * - routing opens and minimum area
     - 0 and 9,573 (ECO)
     - 12 and 24 (ECO)
     - 0 and 0 (routing open only on the tool row)
   * - LVS
     - clean
     - 12 opens
     - clean
   * - DRC
     - 59,109 markers
     - density clean; M2.d 7, M3.d 12, M4.d 5 at the ECO's clock nets; the
       other decks not finished
     - density clean; the other decks not finished
   * - rtl registers
     - 567 differ
     - pass
     - pass
   * - clock skew, shift (project check)
     - 0.561 ns
     - not run
     - 0.746 ns
