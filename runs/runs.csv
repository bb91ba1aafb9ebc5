run,date,commit,stage,wns_ns,tns_ns,hold_wns_ns,overflow,drc,area_um2,cells
r1,2026-12-23,839d2ba+rtl,floorplan (stopped at macro placement),,,,,,16135,124644
r2,2026-12-23,839d2ba+rtl,placement,-0.1407,-0.9307,0.0001,,,16912,
r2-retimed,2026-12-23,839d2ba+rtl,placement (r2 database with the corrected SDC),-0.0061,-0.1168,0.0001,,,16912,
r3a,2026-12-23,49f15da+rtl,placement (stopped at repair),,,,,,,
r3b,2026-12-23,49f15da+rtl,placement (112 supply pins open),0.0228,0,0.0002,,,,
r3c,2026-12-23,e9148b7,placement,0.0292,0,0.0001,,,16543,119818
r4a,2026-12-23,e9148b7+back end,clock tree and repair (SRAMs 450 ps late),0.0039,0,0.0080,,,,
r5,2026-12-23,e9148b7+back end,global route on the r4a tree (stopped in antenna repair),,,,0,,,
r6,2026-12-23,e9148b7+back end,clock tree and repair,0.0001,0,0.0066,,,,122542
r6-grt,2026-12-23,e9148b7+back end,global route with repair,0.0010,0,0.0080,0,,,
r7,2026-12-23,e9148b7+back end,detailed route and fill,,,,,0,,
r8,2026-12-23,e9148b7+back end,extraction on r7 (ECO stopped with DRT-0206),0.0311,0,-0.0031,,0,,
r9-cts,2026-12-24,976d438+back end,clock tree and repair (scan enable tree; 6218 hold buffers),0.0001,0,0.0140,,,,
r9-grt,2026-12-24,976d438+back end,global route with repair,0.0098,0,0.0127,0,,,
r9-route,2026-12-24,976d438+back end,detailed route (0 violations) and extraction,0.0288,0,-0.0035,,0,,
r9-eco,2026-12-24,fed3cfc,ECO with full reroute; full sign-off FAIL (gatesim routing lvs drc electrical ir),0.0405,0,0.0097,,48,17439,128502
r10,2026-12-24,da9e7a3,second ECO on r9's routed database (tie cells; filler cells only),0.0335,0,0.0095,,0,,
r11,2026-12-24,4daa82e,clean make signoff: every stage to GDS (ECO with full reroute) and full sign-off PASS (28); own core_clk skew FAIL,0.0214,0,0.0132,0,0,17414,129150
r12,2026-12-24,4daa82e+runs/r12_cts_gate_lead.diff,clock tree stage only on r11's placement (SRAM gate search: six passes and best net kept); core_clk skew 42.1 ps SS,0.0242,0,0.0154,,,,
r13,2026-12-24,4daa82e+runs/r13_eco_incremental.diff,ECO with separate extraction on r9's routed copy; incremental route stopped at 40% of its first pass (405 violations) for memory,,,,,,,
r14,2026-12-24,61caea3,clean make signoff from an empty build: flow to GDS; ECO route left 182 DRC markers at new cells beside decaps (incremental DRT-1231 then full reroute); sign-off stopped,0.0232,0,0.0085,0,182,,
r15,2026-12-24,ac1b885,r14 build: ECO again (decaps placed again; full reroute 0 markers); final stage refills fillers; full sign-off PASS (28); every own check passes,0.0218,0,0.0104,0,0,17282,129150
r16,2026-12-24,9fc146e,clean make signoff from an empty build (release 1.1): every database equal to r14/r15; full sign-off PASS (28); every own check passes,0.0218,0,0.0104,0,0,17282,129150
r17,2026-12-25,33c63b5+eco/counters/clearance.tcl,clearance probe on a 50 um window of release 1.2's database: no pin without access beside decap cells at 0 to 2 sites; window routes to 0 violations,,,,,0,,
r18,2026-12-25,e6b3c60+ECO scripts,ECO 1 on release 1.2: DRT-1231 on a kept scan link; route run again in the same session kept 2025 markers; stopped,,,,,2025,,
r19,2026-12-25,e6b3c60+ECO scripts,ECO 1: one site from every old cell and a new session after DRT-1231; second session stopped with DRT-0206 on two port nets,,,,,,,
r20,2026-12-25,e6b3c60+ECO scripts,ECO 1: port nets near new cells rerouted; routed with 0 markers; A: release 1.2 path through entry_port at -31.9 ps; B: timing met but three new nets without parasitics,0.0066,0,0.0078,,0,,
r21,2026-12-25,e188b5b (names),trial sign-off of r20 B: 27 passed; frozen (filler names) and electrical (26 slews up to 366 ps) failed; rebuild with new names stopped for the slew fix,0.0066,0,0.0078,,0,17436,130056
r22,2026-12-25,e188b5b+46559c8,ECO 1 to GDS: 2230 cells added; 582 removed; 3675 nets rerouted; one new route session; 0 markers; frozen and goals pass; every own check passes; release 1.3,0.0058,0,0.0082,0,0,17444,130056
r23,2026-12-25,24e238c,release 1.3 record renewed from run r22's released database: 15 figures equal the earlier rows; lock alone failed (locked testbench now merged),0.005759,0,0.008161,,0,17444,130056
r24,2026-12-25,02019d8,release 2.0 clean make signoff: flow to GDS in 3599 s; sign-off FAIL on 174 gated flop clock slews over 60 ps at TT (clocks); mutants open; goals and every own check pass,0.012473,0,0.000467,0,0,12366,86995
r25,2026-12-25,7004087 then e9c3d79,release 2.0 clean make signoff: flow to GDS in 5109 s (ECO repaired -2.3 ps setup and rerouted); final stage again with the scan-out swap; sign-off FAIL on 58 gated flop clock slews over 60 ps at TT (clocks); mutants open; electrical and goals pass; every own check passes; handoff 24/24,0.020677,0,0.005878,0,0,12446,86995
r26,2026-12-26,a24b2b2,release 2.0 candidate clean make signoff (gates copied per flop group; pins inside the die): flow to GDS; ECO not run at +1.1 ps hold; sign-off FAIL on one scan_in hold endpoint at FF (-0.035 ps) and on the stale slew pending row; goals pass,0.041044,0,-0.000035,0,0,12519,86995
r27,2026-12-26,c2e6af6,release 2.0 clean make signoff: flow to GDS in 4687 s (ECO repaired hold to 5 ps and rerouted); SIGNOFF PASS 28 passed; every own check passes; gated flop clock slew 31.5 ps at TT,0.035235,0,0.005397,0,0,12520,86995
r28,2026-12-25,84982ea,testbench runs for the reachable mutant survivors: default draw 27/30 and 20/20; seed 2 29/30 and 20/20; seed 3 28/30 and 20/20 (bench and mutants only),,,,,,,
r29,2026-12-26,5b57005,testbench and mutant draws on the register port that holds its first access after a core reset: default draw 27/30 and 20/20 (survivors 9 26 29); seed 2 29/30 and 20/20 (24); seed 3 28/30 and 20/20 (4 16); coverage 1061/1061 lines and 578/581 branches (bench coverage and mutants only),,,,,,,
r30t,2026-12-26,b9875ff with 0e65d06's cts_post.tcl,trials of the clock tree stage's SRAM lead alone on run r27's placement rebuilt: release 2.0 method 14.5 ps; own driver and repeater 54.1 ps; arrivals read each pass 50.3 ps; repeater trim on fresh parasitics 17.8 ps; lead of 2 to 24 ps before the trim 2.5 ps (worst SRAM from the flops' middle),,,,,,,
r30,2026-12-26,ceffeb6 then 1542151,release 2.1 clean build (make place then make signoff): flow to GDS in 114 min (ECO repaired hold to 4.5 ps and rerouted); SIGNOFF PASS 28 passed; every own check passes; SRAMs within 1.1 ps of the flops' middle at the clock tree stage; handoff 24/24,0.017885,0,0.003564,0,0,12541,87067
