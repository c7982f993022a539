run,stage,setup_wns_ns,setup_tns_ns,hold_wns_ns,overflow,drc,area_um2,utilization_pct,synth_cells,cells_without_abc_buffers,placed_cells,note
r01,repair,-0.268,-1.054,0.031,0.0996,not run,1594088,54,62355,43810,,scan_en and scan_mode under case analysis; 9492 slew violations at scan enables
r02,repair,-7.362,-82365.742,0.031,0.0999,not run,1642322,56,62438,43914,,scan_en and scan_mode free; scan_mode reaches the bus outputs
r03,repair,-4.343,-36192.775,0.029,,not run,1637002,56,62438,43914,,scan_mode held for timing; scan_en setup paths meet the crossing bound; 11 logic cells in channels
r04,repair,0.224,0.000,0.033,0.0997,not run,1621799,55,62438,43914,,scan_en setup paths dropped; channels held while legalizing; one sram pin slew violation
r05,repair,0.224,0.000,0.033,0.0997,not run,1621837,55,62438,43914,,electrical repair after legalization; no electrical violation
r06,repair,0.156,0.000,0.031,0.0986,not run,1621817,55,62505,43875,56471,newer rtl; placement check passes
r07,place (failed),,,,,not run,,,62505,43875,,fuse link slice fenced at the west edge; global placement diverged (GPL-0305)
r08,repair,-0.170,-0.264,0.031,not recorded,not run,1554099,55,57855,41071,52629,FAIL_QUEUE_DEPTH 4; broadcast registers kept per bus; fuse_ready to sent counter misses by 0.170 ns
r09,repair,0.483,0.000,0.030,0.193 (last reported global placement iteration),not run,1555483,55,58101,41223,52831,sent counter counts one cycle late; setup met with ideal clocks; 8 row-table address pins over the 0.60 ns slew limit
r10,global route (trial of the r06 database),-0.183,-0.610,-0.072,0 (global route),not read,,,62505,43875,,clock tree and global route on the depth-8 database; one detailed route completed (0 antenna violations) and its script stopped on a report line
r11,final (trial of the r06 database),-10.54,-2384,-0.026,0 (global route),0 router violations,,,62505,43875,58735,routed to GDS; extraction gives about three times the wire capacitance that setRC.tcl assumes
r12,route (extracted),-1.975,-155.248,-0.076,0 (global route),0 router violations,1646444 (clock tree),58 (clock tree),58101,41223,,extraction as sign-off does it; fixed outline; gatesim fails on the stitched netlist (scan shift writes the program store); Metal5 capacitance twice the estimate
r13,final (first ECO round) and whole sign-off,0.356,0.000,0.055,0 (global route),0 (sign-off drc; 0 router violations),1039920,59.0,58003,41147,58009,SIGNOFF FAIL: structure and crossings (configuration); two macro pin slews and two register clock pin slews over their limits; every timing item passed
r14,final (second ECO round) and whole sign-off,0.348,0.000,0.053,0 (global route),0 (sign-off drc; 0 router violations),1040361,59.0,58003,41147,58045,SIGNOFF PASS; 23 macro pins and 2 register clock pins buffered by the second ECO round
r15,final (both ECO rounds) and whole sign-off from an empty build,0.261,0.000,0.017,0 (global route),0 (sign-off drc; 0 router violations),1037110,58.9,58003,41147,,SIGNOFF FAIL: clocks (port_skew 0.575 ns at four scan chain end flops); extraction and cell views matched to sign-off
r16,second ECO round (clock leaves) and whole sign-off,0.266,0.000,0.017,0 (global route),0 (sign-off drc; 0 router violations),1037110,58.9,58003,41147,57857,SIGNOFF PASS; own checks pass; four clock leaves moved up one level
r17,whole build from an empty folder in a fresh clone and whole sign-off,0.266,0.000,0.017,0 (global route),0 (sign-off drc; 0 router violations),1037110,58.9,58003,41147,57857,SIGNOFF PASS; databases byte-identical to r16 at every stage; own checks port-skew (scan ends) and clock-report fail; route repeats under load on 4 CPUs and with the C library ISA paths masked
r18,first ECO round (second round stopped with DRT-0206) on the planned clock distribution,0.651,0.000,-0.007,0 (global route),0 (router; second ECO round stopped),,,,,,planned tree: test_clk 1.428 to 2.446 ns slow (spread 1.018); port registers up to 395 ps; 37 weak drivers; not signed off
r19,whole build from an empty folder in a fresh clone (scripted clock distribution) and whole sign-off,0.733,0.000,0.006,0 (global route),0 (sign-off drc; 0 router violations),979670,,58003,41147,55797,SIGNOFF FAIL: fanout of 440 clock leaf pins and one clock pin slew; test_clk 1.184 to 1.772 ns slow (spread 0.588); power 47.7 mW (clock 11.7); port registers within 173 ps; read-back within 12.3 ps
r20,whole build from an empty folder in a fresh clone (leaves of at most eight registers) and whole sign-off,0.750,0.000,0.035,0 (global route),0 (sign-off drc; 0 router violations),992974,57.3,58003,41145,56498,"SIGNOFF FAIL: three register clock pins over 150 ps of slew at the typical corner (189.8 ps on a leaf with one register 840 um away); test_clk 1.289 to 1.731 ns slow (spread 0.443); power 52.8 mW (clock 16.6); port registers within 150 ps; read-back passes"
r21,whole build from an empty folder in a fresh clone (levels cut by span) and sign-off stopped during drc,0.296,0.000,0.018,0 (global route),not run (sign-off stopped; 0 router violations),,,58003,41145,,"SIGNOFF FAIL on electrical: ten pins at up to 2.552 ns of slew behind an sg13g2_buf_1 of the first ECO round (limit 2.507), one SRAM read data pin at 65.44 fF (limit 64); test_clk 1.308 to 1.686 ns slow (spread 0.378, clock report passes); port registers within 213 ps"
r22,whole build of ae53ae5 from an empty folder; second ECO round mended twice (c84603f, c922b1e) and resumed; whole sign-off,0.296,0.000,0.013,0 (global route),0 (sign-off drc; 0 router violations),995031,57.4,58003,41145,56633,"SIGNOFF PASS; every own check passes; test_clk 1.308 to 1.687 ns slow (spread 0.378); power 53.1 mW (clock 17.0); port registers within 212 ps; read-back within 14.6 ps, arcs 7.9 ps; 589 hold buffers and 389 macro delay cells"
r23,release 1.1: whole build from an empty folder in a fresh clone (c84603f moved to c922b1e before the second ECO round) and whole sign-off at 8e5592c,0.296,0.000,0.013,0 (global route),0 (sign-off drc; 0 router violations),995031,57.4,58003,41145,56633,"SIGNOFF PASS, also --release; every own check passes; same database as r22 at every stage; test_clk 1.308 to 1.687 ns slow (spread 0.378); power 53.1 mW (clock 17.0); port registers within 212 ps; read-back within 14.6 ps, arcs 7.9 ps"
r24,release 1.1 signed off again on r23's build and rebuilt from an empty folder (same hashes); ECO of release 1.2: netlist change spliced (equiv passes) and placed with no start cell moved; routing with electrical repair not clean in ten tries; best routed database (try 6) judged in part,0.284,0.000,0.018,,0 router violations (try 6),996340,57.4,58140,,56780,"release 1.1: SIGNOFF PASS, also --release, every own check; release 1.2 not signed off: try 6 fails electrical (17 pins over 2.507 ns slew, worst 3.976 ns) and the weak-driver check (33 gates of the change); cells_added 143, cells_moved 0, nets_rerouted 558, power 53.14 mW (clock 16.96)"
r25,release 1.2: ECO of register map revision 2 on release 1.1's final database (change mapped by hand; 2nd try) and whole sign-off of the ECO configuration at 73bd8c2,0.296,0.000,0.014,,0 (sign-off drc; 0 router violations),996523,57.4,58140,,56790,"release 1.2: SIGNOFF PASS (31 passed); cells_added 153 and 4 diodes, cells_moved 0, cells_removed 0, nets_rerouted 541; power 53.13 mW (clock 16.95); weak-driver check passes; four-state check on the final netlist fails on scan_out[4] (also on release 1.1's netlist)"
r26,release 1.2: ECO of r25 with every scan chain ending on a register with a reset (chain 4 swaps its last two registers); ECO built in a copy of a build made from an empty folder on a new machine and again by make signoff in the clean checkout (same hashes),0.296,0.000,0.014,,0 (sign-off drc; 0 router violations),996534,57.4,58140,,56792,"release 1.2: SIGNOFF PASS (31 passed), also --release (32 passed); cells_added 153 and 6 diodes, cells_moved 0, cells_removed 0, nets_rerouted 542; power 53.13 mW (clock 16.95); every own check passes, the four-state check on the final netlist among them; release 1.1 rebuilt from an empty folder with r23's DEF at every stage, SIGNOFF PASS"
r27,"release 1.3: ECO of revision 2 with the mend of the abort-cycle log record (RTL patch, abortlog test, four offer-gate pins moved to run_start); release 1.1 rebuilt from an empty folder on a replaced machine (r23 hashes at every stage, file hashes included)",0.297,0.000,0.018,,0 (sign-off drc; 0 router violations),996534,57.4,58292,,56792,"release 1.3: SIGNOFF PASS (31 passed), also --release (32 passed); cells_added 153 and 6 diodes, cells_moved 0, cells_removed 0, nets_rerouted 550; power 53.13 mW (clock 16.95); every own check passes; abortlog fails without the mend and passes with it; release 1.1 SIGNOFF PASS (30 passed) and own checks pass"
r28,"release 1.3 by make signoff SIGNOFF_ARGS=--record as one command in a clean clone of b283db8 (comments of the ECO stage scripts only) whose build folder began empty; release 1.1 and the ECO rebuilt, r27's hashes at every stage but 10_grt.odb's file hash (DEF and guides equal)",0.297,0.000,0.018,,0 (sign-off drc; 0 router violations),996534,57.4,58292,,56792,"release 1.1: SIGNOFF PASS (30 passed), own checks pass; release 1.3: SIGNOFF PASS (31 passed) and every own check passes, make signoff exit status 0 in 6 h 07 min; figures equal r27's"
