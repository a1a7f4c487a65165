stage,commit,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,notes
5_place,b92f500,0.845,0.000,-0.274,,,671114,"first placement, PIXELS 64, func slow corner, estimated wires, ideal clocks; 32,183 cells with 2,049 tie cells"
5_place,bdb265f,0.785,0.000,-0.280,,,658796,"tie cells shared eight to a net; 30,437 cells"
6_cts,a5f3aec,0.891,0.000,0.097,,,714404,"core trunk, two tree builder calls, SRAM lead 0.27 ns, lane delay cells; core insertion 2.49 ns, skew 0.34 ns; shift resets miss by 15.3 ns in the constraints; 31,984 cells"
6_cts,d1d64f9,0.878,0.000,0.100,,,703648,"shift-mode reset delays taken back, shift clean (setup 2.310, hold 0.101); core insertion 2.48 ns, skew 0.33 ns, SRAM lead 0.25 ns; 32,002 cells"
7_groute,d1d64f9,-2.405,-9.900,-0.299,91524,,,"derates 0.65, 0.5, 0.15, Metal2 to TopMetal1; 20% of the die over capacity, up to 208%; stopped before detailed routing"
6_cts,2917ca1,0.472,0.000,0.100,,,701173,"placement routability-driven with the router's layers; core insertion 2.07 ns, skew 0.34 ns, SRAM lead 0.28 ns; 31,924 cells"
7_groute,2917ca1,0.81,0.000,0.100,33278,,707923,"slack after repair at global route (before: -0.41, -0.06); 10% of the die over capacity, up to 155%; stopped before detailed routing; 32,784 cells"
7_groute,80e1424,,,,401,,,"global route alone; gap rows blocked in placement, tree sinks grouped by halving; excess over adjusted capacity on 316 edges (24,910 with the gap fix alone); a density of 0.40 gave 74,863"
7_groute,d7a3a3b,0.84,0.000,0.100,3,,,"scan order by band; slack after repair (before: 0.84, -0.04), 521 hold buffers; excess over adjusted capacity on 2 edges; stopped before detailed routing"
7_groute,6ce75b5,0.86,0.000,0.100,2,,684927,"Metal4 to TopMetal1 derated by 0.10; slack after repair (before: 0.86, -0.05), 625 hold buffers; 2 tracks on one edge under a TopMetal1 stripe; stopped before detailed routing; 30,087 cells"
9_final,842b178,0.873,0.000,0.034,,,,"sign-off slack and electrical pass; clocks fail on lane port skew, 0.695 and 0.716 ns at the slow corner against 0.5, capture flops at 0.29 ns and lane means at 0.99 and 1.01 ns; 30,054 cells"
6_cts,1f3b333,0.604,0.000,0.100,,,,"dlygate4sd3_1 in front of each lane capture leaf and on every lane data bit; capture flops at 0.92 ns against lane means of 1.09 and 1.11 ns at slow; points +0.002 to +0.083 ns, spread 0.062 ns; core insertion 1.93 ns, skew 0.30 ns, SRAM lead 0.24 ns; 209 hold buffers"
9_final,1f3b333,0.874,0.000,0.034,0,0,684290,"sign-off slack, electrical and clocks pass; lane port skew 0.139 and 0.156 ns at slow, 0.057 and 0.073 ns at fast; points +0.003 to +0.082 ns, spread 0.068 ns; core insertion 1.89 ns, skew 0.33 ns, SRAM lead 0.23 ns; 29,980 cells"
9_final,898368b,0.959,0.000,0.005,0,1,681213,"fixed outline; whole sign-off run full2: all pass but drc (one M2.b notch between same-net tie pins) and record; 29,419 cells at 51.9%"
9_final,d326708,0.919,0.000,0.057,0,0,685413,"tie nets alternate between neighbouring pins; whole sign-off run full3: SIGNOFF PASS; 29,951 cells at 52.0%, 31.6 mW, IR drop 0.16%"
9_final,524ca68,0.919,0.000,0.057,0,0,685413,"whole sign-off run clean1 from a clean checkout with the outline goal: SIGNOFF PASS, own checks and hand-off pass; same layout as d326708; 29,951 cells"
9_final,524ca68 with trial,0.954,0.000,0.063,0,0,662713,"gated leaves of two levels (buf_8 beside each gate, buf_4 leaves); sign-off slack, electrical, clocks and power pass; clock power 8.736 against 8.619 mW and clock pin slew 81.5 against 52.4 ps, so not adopted; 29,714 cells"
9_final,8eaee36,0.919,0.000,0.057,0,0,685413,"release candidate: whole sign-off run with the release bars and the lock compared, SIGNOFF PASS; own checks pass; the hand-off timing read-back failed to hide a build folder inside a clean checkout, fixed in 1e98737"
9_final,69000ad,0.919,0.000,0.057,0,0,685413,"release 1.0 (commit 69000ad): whole sign-off run with the release bars on a clean checkout, SIGNOFF PASS; own checks, hand-off views and read-backs pass; lane spread 0.061 ns worst"
9_final,88fdc72,0.919,0.000,0.057,0,0,685413,"whole run clean4 of release 1.0 from a clean checkout with --record, main and extra DRC rules: SIGNOFF PASS, 29 passed, same figures as the release"
eco1,88fdc72,0.919,0.000,0.057,0,0,688362,"first whole ECO 1 run: parasitics, power and IR failed, because the new registers had unescaped bus brackets and extraction lost them; frozen, electrical, slack, clocks, DRC and LVS passed"
eco1,7e79885,0.919,0.000,0.057,0,0,688362,"whole ECO 1 run eco1 with --record: SIGNOFF PASS, 30 passed, 161 cells added, 14 removed, none moved, 308 nets rerouted; 31.81 mW, IR 0.162%; own checks and release 1.1 views pass"
release11,8f7c0b2,0.919,0.000,0.057,0,0,688362,"release 1.1: make signoff with the release bars on a clean checkout beside the lock; SIGNOFF PASS for vaduz_hist (30 passed) and vaduz_hist_eco1 (31 passed, record included); own checks, both hand-offs and read-backs pass"
9_final,7197533,0.871,0.000,0.034,0,,705527,"first release 2.0 layout: 65 spare clusters (1,105 cells); sign-off logic, timing, layout and gatesim groups pass, and LVS in a whole run; check-clock-tree fails on the SRAM lead, 0.196 ns against 0.2; 31,276 cells at 52.5%"
9_final,55321dc,0.900,0.000,0.027,0,,704963,"SRAM lead chain sized for 0.275 ns (three buf_16): lead 0.234 ns; sign-off slack and electrical pass; 31,213 cells at 52.5%"
release20,3aa8e06,0.900,0.000,0.027,0,0,704963,"release 2.0: whole run of make signoff with --record on a clean checkout beside the lock, main and extra DRC rules: SIGNOFF PASS, 29 passed; own checks, spare check, hand-off, read-back and abstract comparison pass; 31.69 mW, IR 0.168%; 31,213 cells with 1,105 spares at 52.5%"
release20r,97fc1e0,0.900,0.000,0.027,0,0,704963,"release 2.0: make signoff with the release bars on a clean checkout beside the lock: SIGNOFF PASS, 30 passed, lock and record included; own checks, spare check, hand-off, read-back and abstract comparison pass; same figures as release20"
eco2_route,b63a996,0.916,0.000,0.070,0,,704963,"ECO 2 layout: 7 spares rewired, 27 nets rerouted, no cell added, removed, moved or resized; flow's own extraction, func slow setup and func fast hold"
eco2_partial,b63a996,0.900,0.000,0.027,0,0,704963,"ECO 2: sign-off run of every layout, logic and timing group on the layout above (no function groups): 23 passed, DRC with main and extra rules clean; clock pin slew 86.2 ps at the readout_hold flop"
eco2,6b9f1cb,0.900,0.000,0.028,0,0,704963,"release 2.1 (ECO 2): signoff run of vaduz_hist_eco2 with --record on a clean checkout beside the lock, main and extra DRC rules: SIGNOFF PASS, 30 passed, frozen 8 of 8 (cells added, removed, moved, resized 0; 27 nets rerouted); ECO own checks, spare check (ECO form), base-layer check and hand-off read-back pass; 31.71 mW, IR 0.168%"
release21,e2b751c,0.900,0.000,0.028,0,0,704963,"release 2.1: make signoff with the release bars on a clean checkout beside the lock: SIGNOFF PASS for vaduz_hist (30 passed) and vaduz_hist_eco2 (31 passed), lock and record included; own checks of both releases, ECO spare check, base-layer check, changed masks, hand-off of both with read-back and abstract comparisons, and every new fault pass; 48 min"
so1,d14d6dd,0.944,0.000,0.035,0,,718127,"release 3.0, first gated layout (167 gates): signoff --only slack,electrical,clocks,power,ir; 18.55 mW; electrical and clocks fail: three ring-side status gates drive 47 to 48 flops through one buffer, 236 ps clock slew"
so3,cad6414,0.945,0.000,0.050,0,,720952,"trees behind the ring clock's gates, SRAM lead trim reconnects its dont_touch tap: slack, electrical, clocks, power pass; 18.55 mW"
so4,cad6414,0.946,0.000,0.033,0,,,"trial, dropped: gated trees from buf_2 to buf_8; the tree builder kept buf_16 leaves; 18.83 mW"
so5,cad6414,0.945,0.000,0.080,0,,,"trial, dropped: gated trees with buf_4 sink cluster buffers; more and deeper buffers, 19.33 mW"
rec30,c41aa61,0.945,0.000,0.050,0,0,720952,"release 3.0: make signoff with --record on a clean checkout beside the lock, main and extra DRC rules: SIGNOFF PASS, 29 passed; 18.55 mW (release 2.1 31.71), IR 0.14%; own checks, lockstep, hand-off and base-layer check pass; the power-phases step stopped on an exported variable and was rerun on the same build after e208a9a; 62 min"
release30,6e9845c,0.945,0.000,0.050,0,0,720952,"release 3.0: make signoff with the release bars on a clean checkout beside the lock: SIGNOFF PASS, 30 passed, lock and record included; own checks, check-faults, lockstep with its fault, assertion faults, spare faults, power breakdown and power by phase (18.546 mW whole, 21.516 binning, 20.562 readout) with their faults, hand-off with read-back and faults, abstract against release 2.1's outline and pins, base-layer check and faults pass (65 faults seen); 41 min"
g75a,cb6c00f,0.232,0.000,0.033,0,,716231,"first layout built at 7.5 ns, release 3.0's RTL, SRAM lead aimed at 0.40 ns, before the SRAM hold target of that commit: vaduz_hist_133 slack, electrical, clocks pass; hold into B_DIN +0.033 ns, under release 3.0's +0.050; figures at 7.5 ns"
g75b,cb6c00f,0.235,0.000,0.071,0,,718450,"repair stages ask the SRAM clock pins for 0.06 ns more hold: vaduz_hist_133 slack passes with hold +0.071 ns; figures at 7.5 ns"
g75c,e68783e,0.203,0.000,0.084,0,,713907,"readout gates narrowed: electrical fails, lane_b_clk_rest drives 10 (fanout limit 8); 16.75 mW at 7.5 ns"
g75d,afe212b,0.215,0.000,0.054,0,,,"tree nets over 8 loads split: slack, electrical, clocks, power, ir pass at both levels; SRAM lead 0.362 ns routed; 15.60 mW at 8.333 ns, 16.75 at 7.5 ns; figures at 7.5 ns"
g75e,7393ec5,0.294,0.000,0.099,0,,711657,"SRAM lead aimed at 0.44 ns, routed 0.438 ns, skew 0.553 ns: slack, electrical, clocks, power pass at both levels; 15.57 mW at 8.333 ns, 16.72 at 7.5 ns; setup +0.935 ns at 8.333 ns; figures at 7.5 ns"
rec40,a81b083,0.935,0.000,0.099,0,0,711660,"release 4.0: signoff run --record of vaduz_hist and vaduz_hist_133 on a clean checkout beside the lock, main and extra DRC rules: SIGNOFF PASS at both (29 passed each); 15.57 mW at 8.333 ns, 16.72 mW at 7.5 ns, setup +0.294 ns at 7.5 ns, IR 0.12% and 0.13%; own checks of both grades pass on the same layout (38 faults seen); 107 min"
release40,a701404,0.935,0.000,0.099,0,0,711657,"release 4.0: make signoff with the release bars on a clean checkout beside the lock: SIGNOFF PASS for vaduz_hist (30 passed) and vaduz_hist_133 (30 passed), lock and record included; 15.57 mW at 8.333 ns, 16.72 mW at 7.5 ns, setup +0.294 ns at 7.5 ns; own checks of both grades, hand-off with read-back, abstract against release 3.0's outline and pins, base-layer check pass (38 faults seen); 27 min"
5_place80,fc6d437,0.851,0.000,-0.223,,,732292,"vaduz_hist_80 first placement on the trial outline (5,591 sites x 438 rows), func slow, estimated wires, ideal clocks; 30,841 cells; the spare stage had stopped once with no room for a cluster beside the trunk band"
6_cts80,fc6d437,0.720,0.000,0.102,,,,"vaduz_hist_80 clock trees on placement estimates: core insertion 2.319 ns, skew 0.367 ns, SRAM lead 0.296 ns after three lead buffers; shift setup 0.405 ns (reset recovery under the 7.0 ns bound)"
pass80,f1e32bd,0.948,0.000,0.082,0,0,819067,"vaduz_hist_80 first full pass: make DESIGN=vaduz_hist_80 signoff (--record) on a clean checkout beside the lock, trial outline: SIGNOFF PASS (29 passed), main and extra DRC rules; 16.02 mW; IR 0.125%; insertion 2.309 ns, skew 0.415 ns, SRAM lead 0.320 ns; every own check passes; 41 min"
freeze80,8fb68a7,0.943,0.000,0.088,0,0,820406,"vaduz_hist_80 on its fixed outline, 5,604 sites x 439 rows (die 2,739.84 x 1,712.34 um): 34,215 routed cells at 52.1%, the flow's own extraction; insertion 2.233 ns, skew 0.352 ns, SRAM lead 0.277 ns; every own check passes"
rel64,8fb68a7,0.935,0.000,0.099,0,0,711657,"64-pixel block after the derivative's changes: make signoff SIGNOFF_FLAGS=--release on a clean checkout beside the lock: SIGNOFF PASS for vaduz_hist and vaduz_hist_133 (30 passed each), lock and record included; base layers match release 4.0's table; lockstep, hand-off with read-back and abstract pass; 38 faults seen; 36 min"
pass80f,dfbe740,0.942,0.000,0.079,0,0,820406,"vaduz_hist_80 on its fixed outline: make DESIGN=vaduz_hist_80 signoff (--record) on a clean checkout beside the lock: SIGNOFF PASS (29 passed), main and extra DRC rules; 16.09 mW; IR 0.133%; insertion 2.344 ns, skew 0.372 ns, SRAM lead 0.276 ns; every own check passes; figures in runs/signoff.csv; 42 min"
release50a,abebb06,0.942,0.000,0.065,0,0,,"release 5.0 candidate: make signoff SIGNOFF_FLAGS=--release for both designs on a clean checkout beside the lock: SIGNOFF PASS for vaduz_hist, vaduz_hist_133 and vaduz_hist_80 (30 passed each), but the derivative was built at the 64-pixel block's exported flow period of 7.5 ns (34,549 cells, 15.96 mW, hold +0.065 ns) and failed its base-layer check; 49 min"
release50b,4446585,0.942,0.000,0.079,0,0,820406,"release 5.0: make signoff SIGNOFF_FLAGS=--release on a clean checkout beside the lock, both layouts side by side (88 s): SIGNOFF PASS for vaduz_hist and vaduz_hist_133 (30 passed each, DEF equal to release40's) and vaduz_hist_80 (30 passed, outline goal met, DEF equal to pass80f's); every own check of both sizes, hand-off with read-back, pin table, abstract and base layers pass; 39 + 16 faults seen; derivative bench 39.1 s; 54 min"
rec51,2546010,-1.964,,0.099,,,,"release 5.1 work, not a release: make signoff (no release bars, no record) on a clean checkout beside the lock, both layouts side by side (136 s), DEFs equal release 5.0's: SIGNOFF FAIL for vaduz_hist and vaduz_hist_133 (28 passed; capture setup -1.964 ns at the slow corner, scan_en to 26 SRAM enables, and the record check, whose figures predate capture); 64-pixel own checks, hand-off with capture SDC and scan description, abstract and base layers pass, 45 faults seen"
rec60,8944cba,0.936,0.000,0.081,0,0,713457,"release 6.0 record run: make signoff (--record) on a clean checkout, capture timed in the flow, both layouts side by side (193 s): SIGNOFF PASS for vaduz_hist and vaduz_hist_133 (29 passed; capture setup +3.539 ns slow on the scan_en paths, was -1.964) and vaduz_hist_80 (29 passed; setup +0.953, hold +0.083, capture +2.622, 809,620 um2); own checks pass except base layers and written-SDC digests, which still held release 5.0 references; figures in runs/signoff.csv; 7,411 s"
release60,9954dc0,0.936,0.000,0.081,0,0,713457,"release 6.0: make signoff SIGNOFF_FLAGS=--release on a clean checkout, both layouts side by side (172 s), DEFs equal to rec60's: SIGNOFF PASS for vaduz_hist, vaduz_hist_133 and vaduz_hist_80 (30 passed each, lock and record included) in func, shift and capture; capture setup on the scan_en paths +3.539 ns (64 px) and +2.622 ns (80 px) at the slow corner; every own check of both sizes, hand-off with read-back, abstract and base layers pass; 54 + 28 faults seen; 4,287 s"
rec70,c0b179c,0.942,0.000,0.088,0,0,714591,"release 7.0 record run: make signoff (--record) on a clean checkout, readout's idle registers behind four gates on readout_active, both layouts side by side (193 s): SIGNOFF PASS for vaduz_hist and vaduz_hist_133 (29 passed; setup +0.315 ns at 133 MHz) and vaduz_hist_80 (29 passed; setup +0.950, hold +0.097 ns); own checks failed on the release 6.0 base-layer tables and SDC digests and on fault eco_slack_capture_tight, which passed its bad input; power-phases on its build afterwards: binning 21.90 / 21.91 / 22.17 mW, readout 15.70 / 16.96 / 16.06 mW; derivative's own checks stopped to start the release run; figures in runs/signoff.csv"
release70,e6b4627,0.942,0.000,0.088,0,0,714591,"release 7.0: make signoff SIGNOFF_FLAGS=--release on a clean checkout, both layouts side by side (154 s), DEFs equal to rec70's: SIGNOFF PASS for vaduz_hist, vaduz_hist_133 and vaduz_hist_80 (30 passed each, lock and record included) in func, shift and capture; power-phases within the limits at all three levels (binning 21.90 / 21.91 / 22.17 mW, readout 15.70 / 16.96 / 16.06 mW); every own check of both sizes, hand-off with read-back, abstract and base layers pass; 61 + 36 faults seen; 4,251 s"
rec71,601083d,0.942,0.000,0.087,0,0,727005,"release 7.1 record run: make signoff (--record) on a clean checkout, the peak finder's rule a on the window sum and the reset-crossing mends, both layouts side by side (197 s), DEFs equal to the trial layouts of ccbb9a4: SIGNOFF PASS for vaduz_hist and vaduz_hist_133 (29 passed; setup +0.371 ns at 133 MHz) and vaduz_hist_80 (29 passed; setup +0.955, hold +0.098 ns); own checks failed on release 7.0's base-layer tables and written-SDC digests alone; power-phases within the limits (binning 21.93 / 21.93 / 22.26 mW, readout 15.84 / 17.01 / 16.29 mW); figures in runs/signoff.csv; 7,323 s"
release71,7a8b415,0.942,0.000,0.087,0,0,727005,"release 7.1: make signoff SIGNOFF_FLAGS=--release on a clean checkout, both layouts side by side (175 s), DEFs equal to rec71's: SIGNOFF PASS for vaduz_hist, vaduz_hist_133 and vaduz_hist_80 (30 passed each, lock and record included) in func, shift and capture; power-phases within the limits at all three levels (binning 21.93 / 21.93 / 22.26 mW, readout 15.84 / 17.01 / 16.29 mW); every own check of both sizes, hand-off with read-back, abstract and base layers pass; 66 + 38 faults seen; 4,070 s"
rec72,170fa67,0.948,0.000,0.103,0,0,731285,"release 7.2 record run: make signoff (--record) on a clean checkout, the peak finder's rule a on a window that holds part of a return, both layouts side by side (204 s), DEFs equal to the trial layouts of 2c26e2c: SIGNOFF PASS for vaduz_hist and vaduz_hist_133 (29 passed; setup +0.351 ns at 133 MHz) and vaduz_hist_80 (29 passed; setup +0.875, hold +0.081 ns); every own check of both sizes passed with 66 + 38 faults seen; power-phases within the limits (binning 21.87 / 21.87 / 22.23 mW, readout 15.84 / 16.97 / 16.27 mW); figures in runs/signoff.csv; 7,189 s"
release72,aaf709c,0.948,0.000,0.103,0,0,731285,"release 7.2: make signoff SIGNOFF_FLAGS=--release on a clean checkout, both layouts side by side (173 s), DEFs equal to rec72's: SIGNOFF PASS for vaduz_hist, vaduz_hist_133 and vaduz_hist_80 (30 passed each, lock and record included) in func, shift and capture; power-phases within the limits at all three levels (binning 21.87 / 21.87 / 22.23 mW, readout 15.84 / 16.97 / 16.27 mW); every own check of both sizes, hand-off with read-back, abstract and base layers pass; 66 + 38 faults seen; 3,833 s"
rec73,37c19d1,0.950,0.000,0.094,0,0,730889,"release 7.3 record run: make signoff (--record) on a clean checkout, the peak finder's part test on the coarse bin outside the window and rule b on S + C(b), both layouts side by side (169 s), DEFs equal to the trial layouts of 9767ece: SIGNOFF PASS for vaduz_hist and vaduz_hist_133 (29 passed; setup +0.341 ns at 133 MHz) and vaduz_hist_80 (29 passed; setup +0.955, hold +0.073 ns); every own check of both sizes passed with 66 + 38 faults seen; power-phases within the limits (binning 21.77 / 21.79 / 22.11 mW, readout 15.89 / 17.00 / 16.31 mW); mutant 110 survived at 80 pixels (16 of 20 control), caught after the windows case of b75e87e; figures in runs/signoff.csv; 6,372 s"
release73,b75e87e,0.950,0.000,0.094,0,0,730889,"release 7.3: make signoff SIGNOFF_FLAGS=--release on a clean checkout, both layouts side by side (165 s), DEFs equal to rec73's: SIGNOFF PASS for vaduz_hist, vaduz_hist_133 and vaduz_hist_80 (30 passed each, lock and record included) in func, shift and capture; power-phases within the limits at all three levels (binning 21.77 / 21.79 / 22.11 mW, readout 15.89 / 17.00 / 16.31 mW); mutants 26/30 + 19/20 and 28/30 + 17/20; every own check of both sizes, hand-off with read-back, abstract and base layers pass; 66 + 38 faults seen; 3,806 s"
trial74a,8dfa1e4,0.302,0.000,0.056,0,0,,"release 7.4 trial layouts, both sizes: global route at 64 pixels first left 2 gcell edges over after the hold buffers, cleared by a full route of the repaired placement; signoff --only slack,electrical,clocks passed (WNS at 133 MHz, hold at 64 pixels); power-phases failed the readout windows, 16.05 mW of 16.0 at 64 pixels and 16.53 of 16.4 at 80"
trial74b,4d38d62,0.346,0.000,0.103,0,0,,"hand-built trees behind the gather, window table read and stream output gates: readout windows 15.61 / 16.68 / 15.60 mW; worst clock pin slew 149.7 ps of 150 at 64 pixels (a buf_4 leaf over 719 um)"
trial74c,7c177a4,0.345,0.000,0.076,0,0,,"buf_8 leaves over 300 um: clock pin slew 90.6 ps; readout windows 15.76 / 16.84 / 15.92 mW; base-layer tables and SDC digests written from these layouts"
rec74,3f18814,0.943,0.000,0.076,0,0,734442,"release 7.4 record run: make signoff (--record) on a clean checkout, a part held in either half of a window and rule b ranked with the window's sum (u_bin_gate, 36 flops), hand-built trees behind the gather, window table read and stream output gates, buf_8 leaves over 300 um, a full global route after a congested incremental route; both layouts side by side (174 s), DEFs equal to the trial layouts of 7c177a4: SIGNOFF PASS for vaduz_hist and vaduz_hist_133 (29 passed; setup +0.345 ns at 133 MHz) and vaduz_hist_80 (29 passed; setup +0.945, hold +0.091 ns); every own check of both sizes passed with 67 + 39 faults seen; power-phases within the limits (binning 21.86 / 21.89 / 22.00 mW, readout 15.76 / 16.84 / 15.92 mW); mutants 26/30 + 19/20 and 28/30 + 17/20; figures in runs/signoff.csv; 7,427 s"
release74,66ddc30,0.943,0.000,0.076,0,0,734442,"release 7.4: make signoff SIGNOFF_FLAGS=--release on a clean checkout, both layouts side by side (204 s), DEFs equal to rec74's: SIGNOFF PASS for vaduz_hist, vaduz_hist_133 and vaduz_hist_80 (30 passed each, lock and record included) in func, shift and capture; power-phases within the limits at all three levels (binning 21.86 / 21.89 / 22.00 mW, readout 15.76 / 16.84 / 15.92 mW); mutants 26/30 + 19/20 and 28/30 + 17/20; every own check of both sizes, hand-off with read-back, abstract and base layers pass; 67 + 39 faults seen; 4,444 s"
