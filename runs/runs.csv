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
