r18 Clean closing run of commit 9c8cab8
=======================================

Build
-----

``make signoff`` from a clean checkout of commit 9c8cab8 with an empty
build folder, on 8 threads, started at 14:22. Beside it ran run r17 (until
14:09, before it), CI on a clean checkout of the same commit (14:31 to
14:42) and, once the full signoff run had written its parasitics and IR
solution, ``make handoff handoff-check handoff-check-bad`` in the same
checkout (16:17 to 16:26).

.. list-table:: Stages
   :header-rows: 1

   * - Stage
     - Done at
   * - synthesis (44 s)
     - 14:23
   * - floorplan, power grid
     - 14:24
   * - placement with scan
     - 14:28
   * - clock tree and both modes' repair
     - 14:34
   * - global route
     - 14:38
   * - detailed route (876 s), antenna repair, fill cells
     - 15:24
   * - ECO, three rounds
     - 15:55
   * - final report
     - 15:59
   * - GDS, seal ring, fill, routed picture
     - 16:06

The detailed route's log equals run r16's (and so r11's) line for line
but for the paths and times, and writes the same database hash
(``9d507ad33e1e164d9c0c``). Every ``ECO`` line of the three rounds equals
run r17's, which ran the same commit on r16's routed database.

Sign-off
--------

The full ``signoff run signoff/baq_chip.toml --record`` started at 16:06
and ended at 17:52 (DRC with the deck's main and extra rules, 6,348 s)::

   SIGNOFF OPEN baq_chip (not signed off): 27 passed; open: routing; not
   applicable: lock, frozen, rebuilt, levels, faults, record

   OPEN  routing  5 of 6 items passed
         fail top_layer: 62 nets above Metal5: clk_core on TopMetal2 at
         390.000 105.000 um, ... [open: tool: the item counts the chip's own
         ports, 62 pins on TopMetal2 at the bond pads, ...]
   PASS  slack  36 of 36; PASS clocks 13 of 13; PASS electrical 19 of 19
   PASS  drc  3 of 3 (1061 Pad.fR markers inside the kit's black boxes
         noted, not counted); PASS lvs 25 of 25; PASS rtl 7 of 7
   PASS  power 5 of 5; PASS ir 2 of 2; PASS goals 3 of 3
   figures: setup_slack_ns=0.36881 hold_slack_ns=0.07598 power_mw=132.62
            cell_area_um2=1.1217e+06 wire_length_um=2.6951e+06

The ``lock`` item reads N/A here, since the checkout is built without the
plan's folder beside it; ``signoff lock`` compares the limits where that
folder is. The routing item is the tool row of ``signoff/pending``, tried
again with signoff 1.6d: same result (the row's text was brought up to
r18 after the run). Other figures of its report: clock
skew 0.549 ns and latency 3.093 ns (signoff's own measure), port skew
0.350 ns, clock-pin slew at typical 143.409 ps, IR drop VDD 0.66892%
(8.03 mV) and VSS 0.62675% (7.52 mV), 0 router violations, 51,906 logic
cells, 7,738 registers. It wrote ``runs/signoff.csv``.

Worst paths
-----------

The paths below were read after the run from a rebuild of the same
commit's design, a clean clone built with ``make signoff``. Its detailed
route wrote the same database hash (``9d507ad33e1e164d9c0c``, the SHA-1 of
``5_2_route.odb``), and its ECO printed the lines of run r17's record
(buffers, retimed registers, delay cells and the rounds' closing slacks
were compared). Signoff's timing reports keep five paths of each path
group, so the paths were timed with OpenSTA on the rebuild's
``6_final.odb``, one mode and corner to a session, loaded as signoff's
timing check loads them (the kit's Liberty with the pad views, the mode's
SDC read from the project's root, propagated clocks) and with the SPEF
files that signoff extracted for the slow and fast corners. The sessions'
worst slacks equal signoff's: setup +0.369 ns in ``func`` at
slow, hold +0.076 ns in ``shift`` at fast (+0.087 ns in ``func``). Names
below drop the hierarchy ``u_lane_h.u_tcq_i.`` where a row says H i, and
the ``$_DFF`` suffixes. The stage delays include the wire into the stage.

.. list-table:: Ten worst setup paths, ``func``, slow corner
   :header-rows: 1
   :widths: 24 26 8 42

   * - Start
     - End
     - Slack (ns)
     - Stages that dominate
   * - H i ``u_traceback.step_first``
     - H i ``u_traceback.code_bits[3]``
     - +0.369
     - ``hold18346`` and ``hold18345`` (``sg13g2_dlygate4sd3_1``, 0.68 and
       0.66 ns), ``place14532`` (``sg13g2_buf_2`` into 187 fF, 0.56 ns)
   * - H i ``u_traceback.step_first``
     - H i ``u_traceback.code_bits[5]``
     - +0.575
     - ``hold18331`` (``sg13g2_dlygate4sd3_1``, 0.71 ns), ``_176128_``
       (``sg13g2_inv_2`` into 213 fF, 0.53 ns), ``place14532`` (0.53 ns)
   * - H i ``u_traceback.step_first``
     - H i ``u_traceback.code_bits[7]``
     - +0.642
     - ``hold18805`` and ``hold18806`` (``sg13g2_dlygate4sd3_1``, 0.72 and
       0.69 ns), ``place14532`` (0.56 ns)
   * - H i ``stage_first[4]``
     - H i ``u_traceback.u_pair_gate`` (clock gate enable)
     - +0.712
     - ``_117975_`` (``sg13g2_inv_1`` into 211 fF, 1.76 ns) and the register
       itself (280 fF, 1.36 ns), both driving nets across the west SRAM pair
   * - ``h_i[6]``
     - ``u_lane_h.u_sample_capture.pad_i[6]``
     - +0.765
     - pad ``pad_h_i_6`` (0.78 ns), ``hold19474`` and ``hold18950``
       (``sg13g2_dlygate4sd3_1``, 0.67 and 0.64 ns)
   * - ``h_i[5]``
     - ``u_lane_h.u_sample_capture.pad_i[5]``
     - +0.793
     - pad (0.78 ns), ``hold19473`` and ``hold19219`` (0.67 and 0.64 ns)
   * - H i ``u_traceback.step_first``
     - H i ``u_traceback.code_bits[1]``
     - +0.799
     - ``_176667_`` (``sg13g2_nor2_1`` into 124 fF, 1.36 ns)
   * - ``h_i[7]``
     - ``u_lane_h.u_sample_capture.pad_i[7]``
     - +0.806
     - pad (0.78 ns), ``hold19472`` and ``hold19212`` (0.68 and 0.63 ns)
   * - ``u_output_port.out_data[3]``
     - port ``out_data[3]`` (``clk_out``)
     - +0.827
     - ``pad_out_data_3`` (``sg13g2_IOPadOut30mA`` into the 10 pF board load,
       4.38 ns)
   * - H i ``sample[3]``
     - H i ``u_branch_metric.near[9]``
     - +0.856
     - ``place16288`` (``sg13g2_buf_1`` into 246 fF, 1.33 ns) on
       ``net16288``, which crosses the west SRAM pair, and the register
       itself (0.76 ns)

The three worst setup paths are the traceback branch of runs r11 to r16,
with the tree stage's hold cells on it. Paths 4 and 10 run on nets that
the floorplan check counts across the west SRAM pair.

.. list-table:: Ten worst hold paths, ``func``, fast corner
   :header-rows: 1
   :widths: 30 36 8 26

   * - Start
     - End
     - Slack (ns)
     - Launch and capture clock (ns)
   * - ``u_config_ring.config_core[14]``
     - ``u_lane_v.block_code_table[1][3]``
     - +0.087
     - 1.264, 1.447
   * - ``u_lane_v.u_tcq_q.u_traceback.read_half``
     - V q survivor SRAM ``B_ADDR[7]``
     - +0.092
     - 1.292, 1.082
   * - ``u_config_ring.config_core[26]``
     - ``u_lane_v.block_code_table[2][4]``
     - +0.092
     - 1.262, 1.444
   * - ``u_lane_v.u_codebook_scaler.magnitudes[6][5]``
     - ``u_lane_v.trellis_level16[12]``
     - +0.092
     - 1.210, 1.444
   * - ``u_lane_h.trellis_code_table[81]``
     - H i ``u_traceback.table_next[0][4]``
     - +0.095
     - 1.258, 1.421
   * - ``u_config_ring.config_core[28]``
     - ``u_lane_v.block_code_table[2][6]``
     - +0.095
     - 1.267, 1.448
   * - H i ``u_acs_array.survivor[4]``
     - H i survivor SRAM ``A_DIN[4]``
     - +0.095
     - 1.198, 1.085
   * - ``u_config_ring.config_core[25]``
     - ``u_lane_v.block_code_table[2][3]``
     - +0.097
     - 1.264, 1.447
   * - ``u_lane_h.trellis_code_table[79]``
     - H i ``u_traceback.table_next[0][2]``
     - +0.098
     - 1.257, 1.428
   * - ``u_lane_h.trellis_code_table[47]``
     - ``u_lane_h.u_tcq_q.u_traceback.table_next[3][3]``
     - +0.098
     - 1.257, 1.437

Each hold path is one register's clock-to-output (0.13 to 0.17 ns), with
no logic after it but a buffer and a gate on the path into ``A_DIN[4]``,
against a capture clock up to 0.23 ns later than the launch clock. At the two SRAM pins the capture clock comes 0.11 to
0.21 ns before the launch clock, and the memory's hold time (0.29 ns at
``B_ADDR[7]``) takes up the margin. In ``shift`` the worst path is a scan
input port, ``h_i[0]``, to the scan data input of H i
``u_branch_metric.subset_metric[6]``, +0.076 ns through the scan hold
delay cells (``scan_hold19002``, ``scan_hold19191``, ``scan_hold19186``,
0.24 to 0.28 ns each) against a capture clock of 1.423 ns. The other nine
of ``shift`` are the first nine rows above, with the same slacks to 1 ps,
since the core domain's shift and functional hold paths run on the same
tree. Signoff's own endpoint lists in its timing folder give the same
endpoints, start points and slacks as these sessions in all three
tables.

Setup in ``shift``, hold at slow and the typical corner were not listed.
The placed picture of the physical manual (``doc/images/baq_chip_placed.png``)
and the figures per crossing net in its section on nets across the macros
were taken from the same rebuild's placed and routed databases.

Project checks
--------------

``make -k check-floorplan scan-check scan-check-final checks
report-clocks path-compare``, from 17:52 to 18:12; ``make signoff`` ended
with exit 0::

   floorplan check: PASS (utilization 0.494 in the frozen outline; 136
                    nets cross a macro with a detour over 100 um)
   scan shift: PASS, 4 chains (1,935/1,935/1,934/1,934 flops), on the
               placed and on the final netlist
   PASS fourstate: 0 unknown samples of control outputs in 24000 strobes
   PASS clock-tree: insertion 3.117 ns, skew 0.552 ns, worst of func and shift
        (func: 3.100 ns, 0.535 ns; shift: 3.117 ns, 0.552 ns)
   PASS output-window: worst margins 1.011 ns (low) and 1.711 ns (high)
   PASS virus-power: virus 133.454 mW, workload 122.193 mW (ratio 1.092)
   PASS ir-margin: worst 0.836% at 1.25 times the virus power
   PASS signal-layers: 0 signal nets with wires above Metal5, 62 port pin
        shapes above Metal5, all at bond pads

.. list-table:: Before and after, by class of the closure issue
   :header-rows: 1

   * - Class
     - r06 (first full pass)
     - r11 (last clean run)
     - r16
     - r18
   * - setup, func, slow (signoff)
     - -1.865 ns, 110 endpoints
     - -0.206 ns, 2
     - +0.382 ns
     - +0.369 ns
   * - hold, worst (signoff)
     - (r06's record)
     - +0.028 ns
     - +0.019 ns
     - +0.076 ns
   * - slew and capacitance pins
     - 113 and 8
     - 1 and 5 (2 clock pins at typical)
     - pass
     - pass (clock-pin slew at typical 143.4 ps)
   * - rtl
     - fail (567 registers differ)
     - pass
     - pass
     - pass
   * - DRC with density
     - fail (Metal2 density)
     - pass (main and extra rules)
     - pass
     - pass (main and extra rules)
   * - clock insertion and skew (``make clock-tree``)
     - 3.228 ns, 0.561 ns
     - 0.746 ns (shift)
     - 3.212 ns, 0.643 ns
     - 3.117 ns, 0.552 ns
   * - signal layers
     - tool row
     - tool row
     - tool row
     - tool row (``make signal-layers`` PASS)
   * - verdict
     - SIGNOFF FAIL
     - SIGNOFF FAIL
     - SIGNOFF OPEN, clock-tree check failing
     - SIGNOFF OPEN, every project check passing

The verdict of the closure issue's closing run: SIGNOFF OPEN with only
``baq_chip:routing:top_layer`` pending, and every project check passing,
from a clean checkout of 9c8cab8 with an empty build folder.

Hand-off
--------

``make handoff`` wrote the views from r18's final database and signoff's
parasitics and IR solution; ``make handoff-check`` passed 7 of 7 (timing
with the three SPEFs, shift, Liberty at three corners, LEF 2,460 by
2,460 um with 66 pins, GDS, virus activity with 100% of pins annotated,
IR maps), and ``make handoff-check-bad`` failed on each of its 7 spoilt
views, as it must. The IR summary equals run r13's to 0.01 mV (VDD
8.03 mV, 0.669%; VSS 7.52 mV, 0.627%).
