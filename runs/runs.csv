run,date,commit,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2
s01,2026-12-19,0196337-dirty,tdl_path,synth,not run,not run,not run,not run,not run,352309
p01,2026-12-19,uncommitted,tdl_path,place,-9.278,-3126.376,not run,not run,not run,411078
p02,2026-12-19,uncommitted,tdl_path,place,-2.743,-164.142,not run,not run,not run,473902
p03,2026-12-19,uncommitted,tdl_path,place,-0.205,-0.411,not run,not run,not run,392938
p04,2026-12-19,0196337-dirty,tdl_path,place,-0.048,-0.079,not run,5635,not run,387723
p05,2026-12-19,0196337-dirty,tdl_path,place,-0.159,-1.165,not run,7034,not run,391604
p06,2026-12-20,0196337-dirty,tdl_path,global place,-2.778,-159.4,not run,not run,not run,not run
p07,2026-12-20,0196337-dirty,tdl_path,place,-0.096,-0.520,not run,6287,not run,384499
p08,2026-12-20,0196337-dirty,tdl_path,place,-0.050,-0.193,not run,5980,not run,386669
t01,2026-12-19,uncommitted,moose_tdl,place,0.882,0.000,not run,0,not run,267052
t02,2026-12-19,0196337-dirty,moose_tdl,place,1.268,0.000,not run,not run,not run,267539
t03,2026-12-20,0196337-dirty,moose_tdl,place,1.007,0.000,not run,0,not run,268923
t04,2026-12-20,0196337-dirty,moose_tdl,place,0.927,0.000,not run,0,not run,268455
p09,2026-12-20,3e85eac,tdl_path,place,-0.057,-0.192,not run,5611,not run,309176
t05,2026-12-20,3e85eac,moose_tdl,place,1.187,0.000,not run,0,not run,268680
p10,2026-12-20,3fc1a51-dirty,tdl_path,place,-0.007,-0.007,not run,0,not run,315856
p11,2026-12-20,3fc1a51-dirty,tdl_path,place,-0.130,-1.211,not run,0,not run,315259
p12,2026-12-20,3fc1a51-dirty,tdl_path,place,-0.132,-0.382,not run,0,not run,319342
t06,2026-12-20,ac3c5da,moose_tdl,place,0.754,0.000,not run,0,not run,266626
k01,2026-12-20,e4684aa,tdl_path,cts,-0.008,-0.008,0.051,not run,not run,not measured
r01,2026-12-20,9d499e0,tdl_path,route,-0.651,-2.755,-0.037,0,0,not measured
o01,2026-12-20,9d499e0,tdl_path,signoff,-0.451,not measured,0.038,not run,89,344290
o02,2026-12-20,ec84427-dirty,tdl_path,signoff,0.109,not measured,0.007,not run,0,348105
r02,2026-12-20,6823e95,moose_tdl,route,0.397,0.000,-0.054,0,0,not measured
o03,2026-12-20,3fdf5eb,moose_tdl,signoff,0.340,not measured,0.022,not run,0,297012
f01,2026-12-20,745af22,both,flat timing,0.140,0.000,0.0004,not run,not run,not measured
n01,2026-12-20,ce9b8f8,tdl_path,place,-0.084,-0.116,not run,0,not run,309580
k02,2026-12-20,ce9b8f8,tdl_path,cts,-0.100,-0.100,0.050,not run,not run,not measured
g01,2026-12-20,ce9b8f8,tdl_path,global route,-0.404,-1.162,0.003,0,not run,not measured
r03,2026-12-20,48417eb,tdl_path,route,-0.960,-18.963,-0.003,0,0,not measured
o04,2026-12-20,48417eb,tdl_path,signoff,-0.137,-0.180,0.026,not run,0,335811
n02,2026-12-20,48417eb,moose_tdl,place,0.010,0.000,not run,0,not run,not measured
t07,2026-12-20,48417eb,moose_tdl,cts,0.028,0.000,0.050,0,not run,not measured
a01,2026-12-20,856e84c,tdl_path,abstract check,not run,not run,not run,not run,not run,not measured
x01,2026-12-20,e6a0cd4,tdl_path,route experiment,not run,not run,not run,not run,0,not measured
k03,2026-12-20,2e61e45,tdl_path,clock balance,-0.912,-58.904,-0.132,0,not run,not measured
o05,2026-12-20,2e61e45,tdl_path,signoff,-0.012,-0.066,0.074,0,0,337301
r06,2026-12-20,90204ed,moose_tdl,eco (signoff slack clocks electrical),0.302,0.000,0.068,0,not run,not measured
e02,2026-12-20,90204ed,tdl_path,eco (stopped),0.007,0.000,-0.136,not run,2 shorts,not measured
f02,2026-12-20,3ab98cf,both,flat checks,0.135,0.000,0.047,not run,not run,not measured
e03,2026-12-21,eb9f5f5,tdl_path,eco route (e02 database),-0.077,-0.457,0.073,not run,0,not measured
n03,2026-12-21,4a1843f,moose_tdl,global route (guides),-1.630,-26.005,-0.086,0,not run,not measured
o06,2026-12-21,eb9f5f5,tdl_path,signoff,0.023,0.000,0.050,0,0,341486
o07,2026-12-21,568e3ea,tdl_path,signoff,0.031,0.000,0.050,0,0,342069
r07,2026-12-21,568e3ea,moose_tdl,signoff,-0.781,-35.558,0.051,0,10,290576
f03,2026-12-21,dda4e19,both,flat checks,-0.857,-45.000,0.029,not run,not run,not measured
o08,2026-12-21,adfa053,tdl_path,signoff,0.031,0.000,0.051,0,0,342120
o09,2026-12-21,ca82215,tdl_path,signoff,0.031,0.000,0.051,0,0,342424
r08,2026-12-21,88fd5f8,moose_tdl,route,not run,not run,not run,not run,not run,not run
r09,2026-12-21,3b4ba29,moose_tdl,eco (stopped in its trunk session),0.125,0.000,0.056,0,not run,not measured
r10,2026-12-21,6044c40,moose_tdl,signoff,0.166,0.000,0.054,0,0,290549
f04,2026-12-21,ea8b173,both,flat checks,0.061,0.000,0.031,not run,not run,not measured
g01,2026-12-21,6044c40,tdl_path,make signoff (stopped in the partition's ECO signal pass),0.075,0.000,-0.245,0,not run,not measured
g02,2026-12-21,a717d7c,tdl_path,make signoff (stopped in the partition's ECO signal pass),0.075,0.000,-0.245,0,not run,not measured
e08,2026-12-21,a717d7c with the mouth keep-out of e005b6a,tdl_path,eco,0.021,0.000,0.049,0,not run,not measured
g03,2026-12-21,e005b6a,tdl_path,make signoff (stopped in the partition's ECO signal pass),0.075,0.000,-0.245,0,not run,not measured
g04,2026-12-21,41d8a4e,tdl_path,make signoff (one go): signoff PASS,0.226,0.000,0.064,0,0,338854
g04,2026-12-21,41d8a4e,moose_tdl,make signoff (one go): signoff FAIL (antenna),0.099,0.000,0.051,0,0,297580
g04,2026-12-21,41d8a4e,both,flat checks (make signoff),-0.925,-66.383,-0.209,not run,not run,not measured
e09,2026-12-21,c395998 with fresh global routes in the antenna rounds,moose_tdl,eco route (g04 ECO input; 1 antenna net left),not measured,not measured,not measured,not run,not run,not measured
g05,2026-12-21,c395998,moose_tdl,top rebuilt on g04's partition: signoff PASS,0.179,0.000,0.055,0,0,291270
g05,2026-12-21,c395998,both,flat checks (g04 partition and g05 top),0.005,0.000,0.037,not run,not run,not measured
g06,2026-12-21,36c0b29,tdl_path,make signoff (one go): signoff PASS,0.050,0.000,0.046,0,0,335820
g06,2026-12-21,36c0b29,moose_tdl,make signoff (one go): signoff PASS,0.238,0.000,0.053,0,0,291260
g06,2026-12-21,36c0b29,both,flat checks (make signoff): pass,0.094,0.000,0.023,not run,not run,not measured
a02,2026-12-21,dfc514f,moose_tdl,antenna-strict on g05's GDS: 2 partition nets over 200,not run,not run,not run,not run,not run,not measured
e10,2026-12-21,36c0b29 with a fresh-route antenna fallback,moose_tdl,eco route (g04 ECO input; 1 antenna net left),not measured,not measured,not measured,not run,not run,not measured
e11,2026-12-21,d219880,moose_tdl,eco route (g04 ECO input; antenna buffer; no net left),0.138,0.000,0.040,not run,not run,not measured
a02,2026-12-21,dfc514f,both,antenna-strict on g06's GDS: 3 partition nets and 1 top net over 200,not run,not run,not run,not run,not run,not measured
g08,2026-12-21,5aa143e,tdl_path,make signoff (stopped in global route: GRT-0183 on a gated clock net),not measured,not measured,not measured,not run,not run,not measured
g07,2026-12-21,d219880,tdl_path,make signoff (one go): signoff PASS,0.181,0.000,0.043,0,0,338850
g07,2026-12-21,d219880,moose_tdl,make signoff (one go): signoff PASS,0.030,0.000,0.051,0,0,290740
g07,2026-12-21,d219880,both,flat checks (make signoff): setup fails,-0.133,-0.821,0.020,not run,not run,not measured
g09,2026-12-21,f84a3dd,tdl_path,make signoff (one go): signoff PASS,0.153,0.000,0.049,0,0,338840
g09,2026-12-21,f84a3dd,moose_tdl,make signoff (one go): signoff PASS,0.312,0.000,0.057,0,0,293500
g09,2026-12-21,f84a3dd,both,flat checks (make signoff): pass,0.153,0.000,0.026,not run,not run,not measured
a02,2026-12-22,f84a3dd,both,antenna-strict on g07's GDS: pass; on g09's GDS: 2 partition nets over 200,not run,not run,not run,not run,not run,not measured
k04,2026-12-22,61ac3e1,tdl_path,clock tree to global route on g09's placement: no clock net across a bank; balance and global route without GRT-0273 (36 extra iterations),not run,not run,not run,0,not run,not measured
s02,2026-12-22,bb4c7aa,both,synth repeat: 3 pairs of clean clones at two paths give one netlist per level (before: 3 variants in 14 partition runs and 6 in 6 top runs),not run,not run,not run,not run,not run,not measured
s02,2026-12-22,bb4c7aa,tdl_path,place to global route in two clean clones: every stage database byte-identical,-0.157,-2.080,0.052,0,not run,not measured
a03,2026-12-22,150f664-dirty,moose_tdl,probe: g09's top on the partition LEF with antenna figures and no partition diode to GDS (ECO timing): check_antennas 0; antenna-strict 8 top nets over 200,0.337,0.000,0.054,0,0,285576
a03,2026-12-22,fdfaa4e,moose_tdl,g09's top with the partition diode rule (412 cells) to GDS (ECO timing): sign-off antenna check PASS; antenna-strict only g09's 2 partition nets,0.328,0.000,0.054,0,0,287796
a04a,2026-12-22,1f41ada,tdl_path,antenna stage alone on g09's 9_final: 2 pins over 200 (224.5 and 201.0) and one round of 2 diodes then no gate flagged,0.153,0.000,0.049,not run,not run,not measured
a04b,2026-12-22,1f41ada,tdl_path,synthesis to GDS with ties of their own at the BIST address pins: no gate flagged; sign-off antenna routing drc lvs PASS (area: utilization.py),0.176,0.000,0.070,0,0,336921
a04c,2026-12-22,e022b23 with ties fixed under their pins (not kept),tdl_path,placement to GDS: stopped in the routed clock balance on GRT-0183,not measured,not measured,not measured,not run,not run,not measured
a04d,2026-12-22,e022b23 with ties placed under their pins (not kept),tdl_path,placement to GDS: no gate flagged; 56 of 72 ties joined on Metal2 against 52 in a04b (area: utilization.py),0.144,0.000,0.040,0,not run,339099
a04e,2026-12-22,1f41ada,moose_tdl,antenna stage alone on g09's top with a04a's partition GDS: no gate flagged,0.312,0.000,0.057,not run,not run,not measured
g10,2026-12-22,61ac3e1,both,make signoff (one go): tdl_path fails clocks (156 ps at typical) and electrical (0.909 ns); moose_tdl fails levels; flat sessions at fast stopped,0.009,0.000,0.043,0,0,not measured
g11,2026-12-22,0877afc,tdl_path,make signoff (one go): stopped in the partition's antenna stage (a trunk gate at 200.4) after the ECO; no sign-off,0.139,0.000,0.047,0,0,not measured
g12,2026-12-22,0877afc,tdl_path,make layouts (second clean clone): byte-identical to g11 at every stage through 9_eco; stopped by hand there,0.139,0.000,0.047,0,0,not measured
g13,2026-12-22,ffdd8fb,tdl_path,ECO and antenna stage from g11's 8_route (copied build): ECO clean (1 diode withdrawn; no slew/cap/fanout miss); antenna stage stopped on the trunk gate at 200.4 (trunk pass left 2 Metal4 spacing violations),0.140,0.000,0.048,0,2,not measured
p1,2026-12-22,1b65a85,tdl_path,antenna stage alone on g13's 9_eco (copied build): trunk pass 0 markers; no gate flagged after one round,0.140,0.000,0.048,0,0,not measured
g14,2026-12-22,1b65a85,both,make signoff (one go): tdl_path fails only on two pending rows under which nothing failed (clocks and electrical pass); antenna stage one round at each level; the top's results were lost with the machine before they were read,0.140,0.000,0.048,0,0,not measured
q1,2026-12-22,1b65a85 with bridges staggered in six lanes (not kept),tdl_path,global route from g14's 6_cts_balanced: clock nets in extra iterations until iteration 30 (baseline 15); rejected,not measured,not measured,not measured,0,not run,not measured
g16,2026-12-22,9cd7c99,both,make signoff (one go): SIGNOFF PASS at both levels with --record; antenna count clean at both levels; flat clock skew 0.723 ns at slow against 0.7 ns fails (area: utilization.py 52.1%),0.140,0.000,0.048,0,0,1343286
g17,2026-12-22,9cd7c99,both,make signoff (one go; second clean clone): byte-identical to g16 at every stage of both levels; same result,0.140,0.000,0.048,0,0,1343286
g18,2026-12-22,8495eb2,both,make signoff (one go; replaced machine): SIGNOFF PASS at both levels with --record; antenna count clean at both levels; partition byte-identical to g16; flat clock skew 0.717 ns at slow against 0.7 ns and flat hold -0.008 ns fail,0.140,0.000,0.048,0,0,1343286
b1,2026-12-22,8495eb2 with the top's routed balance on partition pins only (not kept),moose_tdl,routed balance and trunk route from g18's 6_cts: pin spread 0.19 ns at slow on the trunk-routed top (g18 0.20); stopped in the signal route; rejected,not measured,not measured,not measured,0,not run,not measured
b2,2026-12-22,6d0a9a0 (probe on g18's partition and 5_scan),moose_tdl,top from the clock tree through the ECO with even partition drivers and a 0.11 ns ECO hold margin: routed pin spread 0.051 ns at slow (g18 0.194); flat check's script on its 9_eco: skew 0.639 ns at slow and hold +0.025 ns; antenna stage and sign-off not run,0.140,0.000,0.025,0,not run,not measured
f05,2026-12-22,8495eb2 (probe on g18 files; sta sessions and signoff --only timing on a scratch checkout),both,flat hold gap traced: 46 ps from the kit fast view pin capacitance ranges (sign-off reads the platform copy without them) and 9 ps flat against the partition view; with the kit views at typ and fast signoff timing passes on g18 layouts (hold +0.025 partition and +0.017 top),0.140,0.000,0.017,not run,not run,not measured
g19,2026-12-22,7d00277,both,make signoff (one go; release 1.1): SIGNOFF PASS at both levels with --record and every own check (antenna count clean; flat skew 0.639 ns; flat hold +0.025 ns); release bars 30 and 31 checks pass; partition databases equal g18 and top databases through the ECO equal b2,0.140,0.000,0.025,0,0,1343286
h01,2026-12-23,7d00277 with the partition ECO's hold session on the kit's fast view with ranges (not kept; from g19's 8_route),tdl_path,ECO and antenna stage again; signoff run without --record: every check but record passes; 141 hold buffers (g19 54); hold +0.0349 ns at sign-off (g19 +0.0255); rejected for release 1.1 (flow frozen),0.141,0.000,0.035,0,0,1343286
g20,2026-12-23,7d00277,both,make signoff again in a second clean clone (repeat of g19): SIGNOFF PASS at both levels with --record and every own check; all 123 stage and hand-off files of both levels identical to g19 (scripts/stage_sums.py),0.140,0.000,0.025,0,0,1343286
p1,2026-12-23,80a385e then 7c07ee0 and c63db68 (landing; probe of the top on the partition's placement views),moose_tdl,trunk session to ECO; mended trunk check: clk 127 trunk nets 4 exceptions (0.20 um Metal4 into the partition clock pins) and pclk 59 none before the landing; none at either port after it through the ECO (record x02),not run,not run,not run,0,0,not run
g22,2026-12-23,c63db68,both,make signoff (one go) failed: partition SIGNOFF PASS (28 checks) and its own checks; top signal session left 4 markers at u_path1's pin row under a held trunk (record g22); partition differs from g19 from the tree on,0.141,0.000,0.022,0,4,1343286
r1,2026-12-23,e7120e5 (release 1.1 flow and mended check) on g22's routed partition,moose_tdl,top to signal session: the same 4 markers as g22 (record g22),not run,not run,not run,0,4,not run
p2,2026-12-23,04cf33c (pin-row blockages) then 7a81d12 on g22's build folder,moose_tdl,top from g22's global route through ECO and GDS; top sign-off without --record: 29 passed and drc failed (M4.b: 8 markers; a 0.17 um notch beside each partition clock pin between the landing and the partition's trunk; record x02 section 5); trunk check clk 160 and pclk 59 trunk nets without exception,0.290,0.000,0.073,0,8,6793298
g23,2026-12-23,7a81d12,both,make signoff (one go) stopped by hand in the partition's GDS stage (1.6 h) once probe p2 had shown the top's M4.b failure at the same flow; no result,not run,not run,not run,0,not run,not run
p3,2026-12-24,f3dc0b5 on a copy of p2's build folder,moose_tdl,top from its global route with the landing from the partition's edge through ECO and GDS; top sign-off without --record: SIGNOFF PASS (30 passed; DRC clean); trunk check clk 160 and pclk 59 trunk nets without exception (record x02 section 5),0.290,0.000,0.073,0,0,6793298
g24,2026-12-24,f3dc0b5,both,make signoff (one go): SIGNOFF PASS at both levels with --record and every own check; trunk reports tdl_path clk 728 and moose_tdl clk 160 and pclk 59 trunk nets without exception; top stages 2_floorplan to 8_route_trunks overwritten by a make by hand during the top's sign-off and made again byte-identical to g22's before the own checks read them (record g24 section 4),0.141,0.000,0.022,0,0,1343286
