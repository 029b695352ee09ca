Project checks
==============

Signoff judges most of the chip's targets. The targets that it does not
measure are held by the project's own checks, one make target each in
``checks.mk``, apart from the stream reset check, whose targets are in
``tb/tb.mk``. Every check prints one line that starts with ``PASS`` or
``FAIL`` and gives its figure, and exits non-zero when the target is missed
or when the check cannot run (a missing database, report or section, or a
line that does not parse). Each has a ``-bad`` target that feeds it a bad
input and passes only when the check fails for the expected reason.

The timing checks read the latest database of the flow in fresh OpenROAD
sessions, one corner a session, with the mode's SDC and propagated clocks.
Parasitics come from the SPEF beside the database when the flow has written
one, and from placement estimates otherwise, so that a figure without a
routed database and its SPEF is an estimate. Insertion, skew and the output
window are taken without the SDC's 5% derates, which signoff's slack
applies.

Checks
------

.. list-table::
   :header-rows: 1
   :widths: 10 16 34 20 20

   * - Check
     - Target
     - How measured
     - Bad input
     - Last result
   * - ``fourstate``
     - After reset no control output (``out_valid``, ``clk_out``,
       ``ring_dout``, ``ring_alert``) is X or Z, and ``out_data`` is not X
       while ``out_valid`` is 0.
     - Icarus run of the RTL that ``design.json`` lists, with the PDK's
       cell, pad and SRAM models, by ``tests/fourstate/fourstate_tb.sv``.
       ``rst_n`` is low for 200 ns with all three clocks running, then the
       inputs stay idle with ``scan_en`` and ``test_mode`` at 0. The outputs
       are sampled every 0.5 ns and at every change until 12.2 us. The run
       fails unless the gain memory sweep of both lanes ends at least 3 us
       before that.
     - ``tests/cases/check_fourstate_bad.patch`` removes the reset of
       ``active`` in ``output_port``, applied to a copy under
       ``build/checks``.
     - PASS in run r29 (commit f3e335e's RTL): 0 unknown samples in
       24,000 strobes, the sweep done at 4,487 ns. The bad copy fails with
       26,185 unknown samples, ``out_valid`` at X from 297.9 ns.
   * - ``stream-reset``
     - While ``rst_n`` is high, ``core_stream_rst_n`` changes only at
       rising edges of ``clk_core`` and ``sample_stream_rst_n`` only at
       rising edges of ``clk_sample``, also under soft reset loads in
       mid-traffic.
     - Verilator run of ``tb/stream_reset_tb.sv`` on the RTL that
       ``design.json`` lists, with the PDK's cell, pad and SRAM models,
       built by ``scripts/check_stream_reset.py``. A change passes when it
       falls in the time step of its own clock's edge. The verification
       manual describes the stimulus and the further reasons to fail.
     - ``tests/cases/stream_reset_bad.patch`` clears both stream reset
       flops straight from the soft reset bits, applied to a copy of
       ``rtl/`` and ``design.json`` under ``build/checks``.
     - PASS on the RTL of commit 205089c: ``core_stream_rst_n`` 4 falls
       and 6 rises at ``clk_core`` edges, ``sample_stream_rst_n`` 4 falls
       and 6 rises at ``clk_sample`` edges, 2832 beats. The bad copy fails
       with 4 changes off their own clock's rising edge, among them a fall
       of ``core_stream_rst_n`` 0.865 ns after a ``clk_core`` edge.
   * - ``clock-tree``
     - ``clk_core`` insertion delay at most 3.5 ns from its pad and skew at
       most 0.6 ns, at the slow corner, in ``func`` and in ``shift``.
     - Late arrival of the rising edge at every register clock pin that
       only ``clk_core`` reaches. Insertion is the latest arrival and skew
       the latest less the earliest. In ``shift`` the sample and ring
       registers join through the clock multiplexers. SRAM clock pins and
       the spread of the ``clk_sample`` port registers are printed but not
       judged, since signoff holds port registers to their mean. A net with
       more than 32 register clock pins means that no tree is built.
     - ``3_place.odb``, which has no tree.
     - PASS on ``6_final.odb`` of run r29 with its SPEF: insertion
       2.978 ns and skew 0.429 ns, the worse of the two modes. Run r18
       gave 3.117 ns, 0.552 ns in ``shift`` and 0.535 ns in ``func``, from
       ``path_metric[54]`` (run r17, the same commit on r16's routed
       database, gave the same). Run r16 failed with 0.643 ns in both
       modes, at ``block_level16[23]``, whose clock gate hung on the ECO's
       clock buffer (run r16's and r17's records). Runs r14 and r15 passed (0.593 and
       0.597 ns) once the ECO centred the sample tap; r13 failed with
       0.763 ns in ``shift`` and r11 with 0.746 ns. Run r06 passed
       (3.228 ns, 0.491 and 0.561 ns).
       Run r18's ``3_place.odb`` fails with 1,643 register clock pins on
       ``clk_core_in``. Earlier figures of this check (run r05: 2.214 ns,
       0.754 ns) were low: it estimated parasitics before propagating the
       clocks, so clock nets had none, and counted from the clock port, not
       the pad; both are fixed.
   * - ``output-window``
     - -0.5 ns < c - d < 4.0 ns for ``clk_out`` at the slow, typical and
       fast corners, with 0.5 ns of margin on each side.
     - c is the arrival of the rising edge at the ``clk_out`` pad less
       that of the falling edge at the ``clk_sample`` pad. d is the arrival
       of either edge at each ``out_valid`` and ``out_data`` pad less that
       of the rising edge at the ``clk_sample`` pad. The low side takes the
       early c against the late d of the worst bit, and the high side the
       late c against the early d.
     - A window of 1.0 to 1.5 ns, which cannot hold 0.5 ns of margin on
       both sides.
     - PASS on ``6_final.odb`` of run r29 with its SPEF: worst margins
       0.921 ns and 1.828 ns (r18: 1.011 ns and 1.711 ns; r13: 0.962 ns and
       1.711 ns).
   * - utilization and crossings
     - 53% standard-cell utilization at the floorplan, or at most that in
       the outline frozen with the RTL; no net of up to 32 pins straight
       across a macro with a detour over 100 um (goal), at most 132
       (the count of run r29's placement, held so that it cannot grow).
     - ``flow/check_floorplan.py`` in ``make check-floorplan``, which also
       holds the macros, halos and pins to the floorplan, on the placed database.
     - ``tests/cases/floorplan_bad_layout.json`` in
       ``make check-floorplan-bad`` (137 crossing nets among its faults).
     - PASS on the placed database of run r29: utilization 49.7% in the
       frozen outline, 132 crossing nets (runs r09 to r18: 136). With the
       limit at 131 the same database fails. The goal of none is open.
   * - ``virus-power``
     - The virus's netlist power exceeds the sustained workload's.
     - Verilator runs of ``+test=workload`` and ``+test=virus`` on one gate
       netlist, with cell models from the typical Liberty and SAIF of the
       whole runs. The netlist is written from ``6_final.odb``, or is
       ``1_2_yosys.v`` until then. OpenSTA reports power at the typical
       corner for each activity in the same way, with the SPEF when there
       is one. At least 95% of the pins must be annotated.
     - Each run judged with the other's activity (``--swap``).
     - PASS on the netlist of ``6_final.odb`` of run r29 with its SPEF:
       virus 133.865 mW, workload 122.548 mW (ratio 1.092), typical corner
       (r18: 133.454 and 122.193 mW).
   * - ``ir-margin``
     - Static IR drop at most 2% (24 mV) on VDD and on VSS at 1.25 times
       the virus power.
     - The per-net drops of signoff's ``ir`` check in
       ``build/signoff/baq_chip/report.json`` (``IR_REPORT``), at the virus
       power, times 1.25, since static drop is linear in the current. The
       ``ir_drop_pct`` figure stands for both nets when the report has no
       per-net items.
     - ``tests/cases/check_ir_margin_bad_report.json``, with 1.7% on VSS.
     - PASS on run r18's full report: 0.836% on VDD at 1.25 times the
       virus power (signoff: 0.669% on VDD and 0.627% on VSS at
       132.6 mW). Runs r11, r13 and r16 gave 0.836%, 0.836% (0.783% on
       VSS) and 0.837%.
   * - ``signal-layers``
     - Signal wires on Metal1 to Metal5. It stands in for signoff's
       ``routing:top_layer`` item, which counts the chip's own ports, pins
       on TopMetal2 at the bond pads (a ``tool:`` row in
       ``signoff/pending``).
     - The final DEF: any wire of a signal net on TopMetal1 or TopMetal2,
       and any signal port pin there that is not at a bond pad's centre,
       105 um inside the die edge, fails. Supply pins are left out.
     - ``tests/cases/check_signal_layers_bad.def``, with a TopMetal2 wire
       and a pin away from the bond pads.
     - PASS on run r29's DEF, as on r18's: no signal wire above Metal5,
       62 port pins, all at bond pads.

Running the checks
------------------

``make checks`` runs the six checks of ``checks.mk`` and
``make checks-bad`` their bad inputs. The stream reset check runs with
``make -f tb/tb.mk stream-reset`` and its bad input with
``make -f tb/tb.mk stream-reset-bad``, and CI runs both
(``scripts/ci_steps.sh``). Work files go to ``build/checks``. ``virus-power`` takes about
11 minutes, most of it in building the gate-level simulation (about
6 minutes) and in the two runs (about 2.5 minutes each), and keeps the
activity while its inputs are unchanged, so ``virus-power-bad`` then takes
seconds. The gate-level run takes its cell models from the Liberty through
Yosys, adds its own model of the clock gate cells, whose Liberty function
Yosys cannot read, and keeps the cells traced, because ``read_saif`` takes
activity from the pins of each instance.

Rebuild comparison
------------------

``scripts/gds_same.py A.gds B.gds`` compares two GDS streams record by
record with the dates of the BGNLIB and BGNSTR records left out, since the
stream writer stamps the time of writing there. It is no make target: the
run records use it to show that a clean rebuild wrote the release's GDS
again (run r26 against run r19). It exits 1 when the streams differ and 2
when a file does not read as GDS; run r26's record shows both on bad
inputs (the GDS before its last fill step, a copy with one coordinate bit
flipped, a copy cut short).
