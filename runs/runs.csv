run,commit,stage reached,clk_core WNS (ns),TNS (ns),hold WNS (ns),overflow,DRC,logic cells,cell area (um2),core (um),die (um),note
r01,949b0f7,synthesis,,,,,,60605,887672,,,"8 trellis states, slow corner, ABC area script"
r02,8dfaa80,global placement,+0.50,0 (clk_out -77.5),-0.62 slow / -0.26 fast,0,,60605,954776,1749.6,2455,"8 states, ideal clocks; clk_out miss is the pad on the data side only"
r03,be9a534,synthesis,,,,,,52250,788654,1692.9,2425,"4 trellis states; the pad ring now sets the die"
r04,2cd0d4b,global placement,,,,,,52250,963229,1754.9,2460,"4 states with scan, floorplan sized for scan flops; CI clean clone, 11 of 11 steps pass in 646 s"
r05,4db6036+,global route (experiment),0.00 (GRT estimate),0,,,not run,52250,,1749.6,2455,"scan, tree, antenna repair; 7,833 slew, 11 fanout, 20 cap violations at GRT; detailed route not finished in the session"
r06,e567839,full sign-off (SIGNOFF FAIL),-1.865 (signoff),-92.7 over 110 endpoints,+0.007,0,"59,109 markers (minimum area, Metal2 spacing, density)",52250,1146350,1754.9,2460,"tree in both modes, ECO with full re-route, seal ring and fill; 24 checks pass, fail: rtl, routing, drc, slack, electrical; IR 0.75% VDD, power 137 mW on test=virus"
r07,bc449c3,GDS and sign-off without decks,-1.865 (signoff),-92.7 over 110 endpoints,+0.007,0,not run,52250,1146350,1754.9,2460,"r06 with the ECO writing its database before extraction: routing rules pass, routing top_layer only (bond pad pins)"
r08,107cd02,global placement (412035a: global route),-0.53 (global route estimate of 412035a),-1.40,,0,,51939,,1754.9,2460,"floorplan variants judged by crossing nets at placement (375 to 136); back-to-back SRAM pairs and place density 0.72 chosen; global route closed over the SRAMs"
r09,107cd02 (ECO and fill of 1ac363f),full sign-off (DRC decks partial),-0.213 (signoff),over 2 endpoints,+0.024 (ECO),0,"density clean; M2.d 7, M3.d 12, M4.d 5 at ECO clock nets; other decks partial",51939,,1754.9,2460,"closing make signoff from a clean checkout; ECO repair held (-0.107 to +0.314 estimated); 12 clock trunk nets left open by the ECO fail routing, LVS and parasitics"
r10,b1730e1,full sign-off without a verdict (DRC decks not finished),-0.206 (signoff),over 2 endpoints,+0.037 (ECO2 shift),0,density clean; other decks not finished,51939,,1754.9,2460,"r09's routed database with the ECO routing every non-default-rule net whole: routing, LVS, parasitics, rtl, power, IR pass; 1 slew and 5 capacitance pins; clock slew 192.69 ps at typical; shift skew 0.746 ns; machine stopped before the verdict"
r11,16e0b25,full sign-off (SIGNOFF FAIL),-0.206 (signoff),over 2 endpoints,+0.028 (signoff),0,pass (main and extra rules; 1061 Pad.fR in the kit's pads not counted),51939,1117190,1754.9,2460,"closing make signoff from a clean checkout, 1 h 24 min to the GDS and 2 h 10 min of signoff; repeats r09 and r10 exactly; fail: slack, clocks (192.69 ps at typical), electrical (1 slew, 5 capacitance); routing open on the tool row; shift skew 0.746 ns"
r12,7000dab (stages to route of r11),sign-off without DRC (stopped),-0.233 (signoff),over 2 endpoints,-0.059 shift / -0.009 func (signoff),0,not finished,51939,,1754.9,2460,"ECO on scaled RC with slew margins and typical clock slew: electrical and clocks pass; shift tap delay broke shift hold from the sample ports; 7 scan-input hold misses in func"
r13,79986b4 (stages to route of r11),release sign-off (SIGNOFF FAIL),-0.126 (signoff),over 2 endpoints,+0.009 (signoff),0,pass (main rules at release),51939,1122200,1754.9,2460,"ECO reading the extracted wires after each setup repair: electrical, clocks and hold pass; fail: slack (setup), routing (tool row, not honoured at release), record (stale signoff.csv); shift skew 0.763 ns; hand-off 7 of 7"
r14,7fcf555 (stages to route of r11),timing sign-off (SIGNOFF FAIL),+0.432 (signoff),0,-0.0007 fast (signoff),0,not run,51939,,1754.9,2460,"ECO swapping 4 hold delay cells on the setup paths and centring the sample tap (sg13g2_dlygate4sd1_1); signoff --only timing: setup met, clocks and electrical pass, hold -0.0007 ns at 2 table_copy registers behind a new clock buffer; shift skew 0.593 ns (make clock-tree PASS)"
r15,5e59e4d (stages to route of r11),timing sign-off (SIGNOFF FAIL),+0.325 (signoff),0,-0.027 fast (signoff),0,not run,51939,,1754.9,2460,"ECO mending shift hold at the data pins of retimed and port registers (116 delay cells); hold -0.027 ns at 16 scan inputs behind the shift round's clock buffer once its net was routed; shift skew 0.597 ns (make clock-tree PASS)"
r16,8c140e5 (clean build of 838b453; ECO stage redone),full sign-off (SIGNOFF OPEN; release FAIL),+0.382 (signoff),0,+0.019 (signoff),0,pass (main and extra rules; 1061 Pad.fR in the kit's pads not counted),51939,1124182,1754.9,2460,"three-round ECO; release: fail routing (tool row, not honoured at release) and record (figures not yet recorded); slack, clocks, electrical, DRC, LVS, rtl, IR pass; project clock-tree FAIL (skew 0.643 ns in both modes); full --record run SIGNOFF OPEN, only the tool row open"
r17,9c8cab8 (stages to route of r16),timing sign-off (SIGNOFF PARTIAL),+0.369 (signoff),0,+0.076 (signoff),0,not run,51939,,1754.9,2460,"ECO shift round buffers only the slow clock pins, at the pins (2 buffers); signoff --only timing: 8 of 8 groups pass, clock-pin slew at typical 143.4 ps; make clock-tree PASS (skew 0.535 ns func, 0.552 ns shift; insertion 3.117 ns)"
r18,9c8cab8 (clean checkout; empty build folder),make signoff (SIGNOFF OPEN),+0.369 (signoff),0,+0.076 (signoff),0,pass (main and extra rules; 1061 Pad.fR in the kit's pads not counted),51906,1121678,1754.9,2460,"closing run of the closure issue: make signoff from a clean checkout, exit 0; full signoff --record SIGNOFF OPEN, 27 passed, only routing:top_layer (tool row) open; every project check passes (clock-tree skew 0.552 ns, insertion 3.117 ns); hand-off views built and checked"
r19,1d9ea45 (clean checkout; empty build folder; lock beside it),make signoff and signoff --release (release FAIL on the tool row alone),+0.369 (signoff),0,+0.076 (signoff),0,pass (release run: main rules),51906,1121678,1754.9,2460,"release 1.1 rebuilt: same route hash as r18 (9d507ad33e1e164d9c0c); --release: 29 passed, failed only routing:top_layer (tool row, not honoured at release), lock passes; hand-off 9 of 9 with every corner and mode equal to signoff's timing"
r20,4a03028 (ECO on r19's routed database),ECO edit and route (scan hold round and sign-off not run),,,,,not run,,,1754.9,2460,"first ECO, clipping status bits: 56 cells (8 scan flops, 48 gates) on leaves chosen by rule, chains 1936/1936/1937/1937; three attempts stopped on fill-cell placement (DPL-0036 twice, DPL-0033); the fourth routed with 0 router and 0 antenna violations, 78 cells added (22 diodes), 364 fill cells given way; no ECO sign-off yet"
r21,da8504a/2bb2016 (ECO on r19's routed database),"ECO layout, GDS, early signoff (logic, layout, timing): FAIL on fanout",+0.367 (signoff),0,+0.086 (signoff),0,full run in progress,51933,1122896,1754.9,2460,"first ECO completed: 56 cells + 13 diodes, 401 nets routed (127 changed, 274 trunk), scan hold 3 delay cells, 360 fill cells given way; frozen 0 changes (cells_added 59); failed: fanout place16413/X 9 of 8 (fix c164ca5, run r22); floorplan check 141 crossings against 140 (sample_i[7] of lane H); clip case, scan shift, four-state, clock tree, output window, signal layers pass"
r22,c164ca5 (ECO on r19's routed database; separate build folder),"ECO layout and GDS; early signoff (logic, layout, timing): every item passes but the tool row",+0.367 (signoff),0,+0.086 (signoff),0,not run,51933,,1754.9,2460,"r21 with the fanout rule: one load moved to net16414; electrical 19 of 19; frozen 0 changes, cells_added 59; full signoff with DRC/LVS and the project checks not run; r21's full signoff: FAIL on electrical alone, DRC and LVS pass"
r23,11ce2e4 (ECO on r19's routed database; 4 threads; separate build folder),"ECO layout and GDS; early signoff: FAIL on capacitance",+0.368 (signoff),0,+0.092 (signoff),0,not run,,,1754.9,2460,"clear_site moved lane H's whole I detector past the survivor memories' east end: floorplan check on the edited database 140 of 140 (r21: 141); the reroute of the sample bits took sample_i[5] to 338 fF (limit 300), electrical 15 of 19"
r24,11ce2e4 (clean checkout; empty build folder; lock beside it),"make signoff, stopped at 18:35 in the release's ECO shift round",,,,,not run,,,1754.9,2460,"route hash 9d507ad33e1e164d9c0c and the functional and shift rounds' databases equal r19's; stopped by a script meant to stop only its ECO part (it matched the recipe's text); make gds resumed in the same folder wrote r19's 6_final.odb (SHA-1 760a0ede46dc5cbb9fd1); no sign-off or check ran"
r26,287f158 (clean checkout; empty build folder; lock beside it),"make signoff with both configurations (SIGNOFF OPEN for both), in two invocations","+0.368 (signoff, ECO)",0,"+0.085 (signoff, ECO)",0 (release),"pass (main and extra rules, both)",51933,1122890,1754.9,2460,"first invocation from an empty folder stopped by the session end with every flow stage done; run again in the same folder: stages skipped, both full sign-offs SIGNOFF OPEN with only routing:top_layer (tool rows) open, ECO frozen 5 of 5 with goals (59 added, 0 moved, 0 removed), every project check passes on both databases, make exit 0; release 1.1 equal to r19 (route hash 9d507ad33e1e164d9c0c, 6_final.odb 760a0ede46dc5cbb9fd1), ECO equal to r25 (ed033af2e44b967525ec); hand-off 9 of 9; release 1.2 declared"
r27,"84b26a6 (database; goal 291415b), in run r26's checkout and build folder",make eco1 (revised first ECO) and signoff --only every check but drc,"+0.365 (signoff, ECO)",0,"+0.075 (signoff, ECO)",0,not run,51933,1122858,1754.9,2460,"release 1.1 of r26 unchanged (route hash 9d507ad33e1e164d9c0c, 6_final.odb 760a0ede46dc5cbb9fd1); ECO 6_final.odb d4322be44c3a562bbd30; leaf rule round 1 passed in both modes; router passes touched 326 and 252 unchanged nets (the router reroutes the trunk for spacing markers at its non-default rule), 308 given their released wires back, 44 kept; skew 0.552/0.538 ns and insertion 3.118/3.103 ns as release 1.1, but 152 registers moved over 5 ps (target missed); signoff partial: 27 passed, goals failed on nets_rerouted (173 against 174; goal set to 173 in 291415b), routing tool row open; LVS 25 of 25; release 1.3 not declared"
r28,"ae2f87f (database; trials 8d3b39a and ef09323), in run r26's checkout and build folder",make eco1 (third attempt at the clock arrivals) and signoff --record (SIGNOFF OPEN),"+0.367 (signoff, ECO)",0,"+0.075 (signoff, ECO)",0,"pass (main and extra rules, density)",51933,1122858,1754.9,2460,"release 1.1 of r26 unchanged (route hash 9d507ad33e1e164d9c0c, 6_final.odb 760a0ede46dc5cbb9fd1); restore held to the kit's spacing against new cells' pin shapes: 314 nets back, 38 kept; ECO 6_final.odb c88d4434f4f339f8c2be; full signoff SIGNOFF OPEN, 29 passed, only routing:top_layer (tool row) open, frozen 7 of 7, goals 11 of 11 (nets_rerouted 168), DRC 3 of 3, LVS 25 of 25, clock-pin slew 143.4 ps; skew 0.552/0.538 ns, insertion 3.118/3.103 ns; 114 registers off the chosen nets moved over 5 ps (target missed after three attempts; cause: coupling of new data wires beside unchanged clock wires; clock precedence trial also 114); r27's database signed off in full beside it (SIGNOFF OPEN); hand-off 9 of 9; release 1.3 declared"
r29,"f3e335e (first pass), 3dca307 (ECO stage again; database); development checkout, empty build folder","make gds route-image, signoff --record (SIGNOFF OPEN), project checks","+0.470 (signoff)",0,"+0.038 (signoff)",0,"pass (main and extra rules, density)",52097,1129200,1754.9,2460,"new layout of the RTL with the clip bits and stream resets on their own clocks (release 2.0); first pass missed shift hold by 0.008 ns at u_sample_request_sync.stage1 (no functional setup figure); ECO stage run again from the same routed database (5_2_route.odb e5df306b5dffa1f2b3e2) with figures for every synchronizer first stage; 6_final.odb 10a58279170f26cf8ff5; full signoff SIGNOFF OPEN, 28 passed, only routing:top_layer (tool row) open; LVS 25 of 25; 132 crossings at placement; clock-tree 2.978 ns, 0.429 ns; every project check passes"
