# written by flow/accounting/tables.py at commit d8684d3 from the record run of 44ec973 and the sign-off record run of 44ec973
level,stage,kind,count,area_um2,added,removed
pse_lane,1_synth,logic,14575,1530.638,0,0
pse_lane,1_synth,flop,7452,2173.032,0,0
pse_lane,1_synth,clock gate,41,10.760,0,0
pse_lane,1_synth,tie cell,1,0.044,0,0
pse_lane,1_synth,port buffer,0,0,0,0
pse_lane,1_synth,scan enable tree,0,0,0,0
pse_lane,1_synth,clock tree,0,0,0,0
pse_lane,1_synth,hold buffer,0,0,0,0
pse_lane,1_synth,design-repair buffer,0,0,0,0
pse_lane,1_synth,setup-repair buffer,0,0,0,0
pse_lane,1_synth,setup-repair rebuilt logic,0,0,0,0
pse_lane,1_synth,cell area,22069,3714.474,0,0
pse_lane,5_stitch,logic,14525,1531.877,0,50
pse_lane,5_stitch,flop,7452,2716.283,0,0
pse_lane,5_stitch,clock gate,41,10.760,0,0
pse_lane,5_stitch,tie cell,0,0,0,1
pse_lane,5_stitch,port buffer,0,0,0,0
pse_lane,5_stitch,scan enable tree,241,28.110,241,0
pse_lane,5_stitch,clock tree,0,0,0,0
pse_lane,5_stitch,hold buffer,0,0,0,0
pse_lane,5_stitch,design-repair buffer,0,0,0,0
pse_lane,5_stitch,setup-repair buffer,817,60.420,817,0
pse_lane,5_stitch,setup-repair rebuilt logic,0,0,0,0
pse_lane,5_stitch,cell area,23076,4347.450,1058,51
pse_lane,6_repair,logic,14310,1520.125,0,215
pse_lane,6_repair,flop,7452,2717.858,0,0
pse_lane,6_repair,clock gate,41,10.760,0,0
pse_lane,6_repair,tie cell,0,0,0,0
pse_lane,6_repair,port buffer,484,35.298,484,0
pse_lane,6_repair,scan enable tree,203,44.702,0,38
pse_lane,6_repair,clock tree,0,0,0,0
pse_lane,6_repair,hold buffer,0,0,0,0
pse_lane,6_repair,design-repair buffer,0,0,0,0
pse_lane,6_repair,setup-repair buffer,826,67.170,184,175
pse_lane,6_repair,setup-repair rebuilt logic,193,19.610,193,0
pse_lane,6_repair,cell area,23509,4415.524,861,428
pse_lane,7_clock,logic,14303,1517.705,0,7
pse_lane,7_clock,flop,7452,2718.047,0,0
pse_lane,7_clock,clock gate,41,24.203,0,0
pse_lane,7_clock,tie cell,0,0,0,0
pse_lane,7_clock,port buffer,484,35.736,0,0
pse_lane,7_clock,scan enable tree,184,23.357,0,19
pse_lane,7_clock,clock tree,403,84.972,403,0
pse_lane,7_clock,hold buffer,215,17.656,215,0
pse_lane,7_clock,design-repair buffer,0,0,0,0
pse_lane,7_clock,setup-repair buffer,1023,82.100,278,81
pse_lane,7_clock,setup-repair rebuilt logic,193,19.216,0,0
pse_lane,7_clock,cell area,24298,4522.993,896,107
pse_lane,8_groute,logic,14302,1517.661,0,1
pse_lane,8_groute,flop,7452,2717.377,0,0
pse_lane,8_groute,clock gate,41,24.203,0,0
pse_lane,8_groute,tie cell,0,0,0,0
pse_lane,8_groute,port buffer,484,35.386,0,0
pse_lane,8_groute,scan enable tree,182,22.147,0,2
pse_lane,8_groute,clock tree,403,84.972,0,0
pse_lane,8_groute,hold buffer,218,17.875,3,0
pse_lane,8_groute,design-repair buffer,0,0,0,0
pse_lane,8_groute,setup-repair buffer,1004,80.059,50,69
pse_lane,8_groute,setup-repair rebuilt logic,193,19.216,0,0
pse_lane,8_groute,cell area,24279,4518.896,53,72
pse_lane,9_route,logic,14302,1517.661,0,0
pse_lane,9_route,flop,7452,2717.377,0,0
pse_lane,9_route,clock gate,41,24.203,0,0
pse_lane,9_route,tie cell,0,0,0,0
pse_lane,9_route,port buffer,484,35.386,0,0
pse_lane,9_route,scan enable tree,182,22.147,0,0
pse_lane,9_route,clock tree,403,84.972,0,0
pse_lane,9_route,hold buffer,218,17.875,0,0
pse_lane,9_route,design-repair buffer,0,0,0,0
pse_lane,9_route,setup-repair buffer,1004,80.059,0,0
pse_lane,9_route,setup-repair rebuilt logic,193,19.216,0,0
pse_lane,9_route,cell area,24279,4518.896,0,0
pse_lane,10_route_repair,logic,14302,1517.661,0,0
pse_lane,10_route_repair,flop,7452,2717.377,0,0
pse_lane,10_route_repair,clock gate,41,24.203,0,0
pse_lane,10_route_repair,tie cell,0,0,0,0
pse_lane,10_route_repair,port buffer,484,35.502,0,0
pse_lane,10_route_repair,scan enable tree,182,22.147,0,0
pse_lane,10_route_repair,clock tree,403,84.972,0,0
pse_lane,10_route_repair,hold buffer,218,17.875,0,0
pse_lane,10_route_repair,design-repair buffer,0,0,0,0
pse_lane,10_route_repair,setup-repair buffer,1004,80.059,0,0
pse_lane,10_route_repair,setup-repair rebuilt logic,193,19.216,0,0
pse_lane,10_route_repair,cell area,24279,4519.013,0,0
pse_lane,final,logic,14302,1517.661,0,0
pse_lane,final,flop,7452,2717.377,0,0
pse_lane,final,clock gate,41,24.203,0,0
pse_lane,final,tie cell,0,0,0,0
pse_lane,final,port buffer,484,35.502,0,0
pse_lane,final,scan enable tree,182,22.147,0,0
pse_lane,final,clock tree,403,84.972,0,0
pse_lane,final,hold buffer,218,17.875,0,0
pse_lane,final,design-repair buffer,0,0,0,0
pse_lane,final,setup-repair buffer,1004,80.059,0,0
pse_lane,final,setup-repair rebuilt logic,193,19.216,0,0
pse_lane,final,cell area,24279,4519.013,0,0
pse_top,1_synth,logic,14671,1250.118,0,0
pse_top,1_synth,flop,6681,1948.253,0,0
pse_top,1_synth,clock gate,17,4.461,0,0
pse_top,1_synth,tie cell,1,0.044,0,0
pse_top,1_synth,port buffer,0,0,0,0
pse_top,1_synth,scan enable tree,0,0,0,0
pse_top,1_synth,clock tree,0,0,0,0
pse_top,1_synth,hold buffer,0,0,0,0
pse_top,1_synth,design-repair buffer,0,0,0,0
pse_top,1_synth,setup-repair buffer,0,0,0,0
pse_top,1_synth,setup-repair rebuilt logic,0,0,0,0
pse_top,1_synth,cell area,21370,3202.876,0,0
pse_top,5_stitch,logic,14574,1255.353,0,97
pse_top,5_stitch,flop,6681,2435.297,0,0
pse_top,5_stitch,clock gate,17,4.461,0,0
pse_top,5_stitch,tie cell,1,0.044,0,0
pse_top,5_stitch,port buffer,0,0,0,0
pse_top,5_stitch,scan enable tree,610,71.150,610,0
pse_top,5_stitch,clock tree,0,0,0,0
pse_top,5_stitch,hold buffer,0,0,0,0
pse_top,5_stitch,design-repair buffer,0,0,0,0
pse_top,5_stitch,setup-repair buffer,2597,178.838,2597,0
pse_top,5_stitch,setup-repair rebuilt logic,0,0,0,0
pse_top,5_stitch,cell area,24480,3945.144,3207,97
pse_top,6_repair,logic,13971,1199.759,0,603
pse_top,6_repair,flop,6681,2442.850,0,0
pse_top,6_repair,clock gate,17,4.461,0,0
pse_top,6_repair,tie cell,10,0.437,9,0
pse_top,6_repair,port buffer,526,38.652,526,0
pse_top,6_repair,scan enable tree,610,56.512,0,0
pse_top,6_repair,clock tree,0,0,0,0
pse_top,6_repair,hold buffer,48,4.170,48,0
pse_top,6_repair,design-repair buffer,326,30.953,326,0
pse_top,6_repair,setup-repair buffer,2632,210.885,721,686
pse_top,6_repair,setup-repair rebuilt logic,612,67.972,612,0
pse_top,6_repair,cell area,25433,4056.652,2242,1289
pse_top,7_clock,logic,13846,1188.868,0,125
pse_top,7_clock,flop,6681,2436.989,0,0
pse_top,7_clock,clock gate,17,11.081,0,0
pse_top,7_clock,tie cell,10,0.437,0,0
pse_top,7_clock,port buffer,526,39.264,0,0
pse_top,7_clock,scan enable tree,586,55.244,0,24
pse_top,7_clock,clock tree,385,56.541,385,0
pse_top,7_clock,hold buffer,1112,93.662,1093,29
pse_top,7_clock,design-repair buffer,237,21.447,0,89
pse_top,7_clock,setup-repair buffer,2533,199.819,402,501
pse_top,7_clock,setup-repair rebuilt logic,619,71.180,127,120
pse_top,7_clock,cell area,26552,4174.531,2007,888
pse_top,8_groute,logic,13793,1183.459,0,53
pse_top,8_groute,flop,6681,2436.989,0,0
pse_top,8_groute,clock gate,17,11.081,0,0
pse_top,8_groute,tie cell,10,0.437,0,0
pse_top,8_groute,port buffer,526,39.322,0,0
pse_top,8_groute,scan enable tree,586,55.244,0,0
pse_top,8_groute,clock tree,385,56.541,0,0
pse_top,8_groute,hold buffer,1582,130.141,470,0
pse_top,8_groute,design-repair buffer,205,19.114,0,32
pse_top,8_groute,setup-repair buffer,2529,199.527,0,4
pse_top,8_groute,setup-repair rebuilt logic,658,75.626,70,31
pse_top,8_groute,cell area,26972,4207.482,540,120
pse_top,9_route,logic,13793,1183.459,0,0
pse_top,9_route,flop,6681,2436.989,0,0
pse_top,9_route,clock gate,17,11.081,0,0
pse_top,9_route,tie cell,10,0.437,0,0
pse_top,9_route,port buffer,526,39.322,0,0
pse_top,9_route,scan enable tree,586,55.244,0,0
pse_top,9_route,clock tree,385,56.541,0,0
pse_top,9_route,hold buffer,1582,130.141,0,0
pse_top,9_route,design-repair buffer,205,19.114,0,0
pse_top,9_route,setup-repair buffer,2529,199.527,0,0
pse_top,9_route,setup-repair rebuilt logic,658,75.626,0,0
pse_top,9_route,cell area,26972,4207.482,0,0
pse_top,10_route_repair,logic,13793,1183.459,0,0
pse_top,10_route_repair,flop,6681,2436.989,0,0
pse_top,10_route_repair,clock gate,17,11.081,0,0
pse_top,10_route_repair,tie cell,10,0.437,0,0
pse_top,10_route_repair,port buffer,526,39.322,0,0
pse_top,10_route_repair,scan enable tree,586,55.244,0,0
pse_top,10_route_repair,clock tree,385,56.541,0,0
pse_top,10_route_repair,hold buffer,1615,132.547,33,0
pse_top,10_route_repair,design-repair buffer,205,19.114,0,0
pse_top,10_route_repair,setup-repair buffer,2529,199.527,0,0
pse_top,10_route_repair,setup-repair rebuilt logic,658,75.626,0,0
pse_top,10_route_repair,cell area,27005,4209.888,33,0
pse_top,final,logic,13793,1183.459,0,0
pse_top,final,flop,6681,2436.989,0,0
pse_top,final,clock gate,17,11.081,0,0
pse_top,final,tie cell,10,0.437,0,0
pse_top,final,port buffer,526,39.322,0,0
pse_top,final,scan enable tree,586,55.244,0,0
pse_top,final,clock tree,385,56.541,0,0
pse_top,final,hold buffer,1615,132.547,0,0
pse_top,final,design-repair buffer,205,19.114,0,0
pse_top,final,setup-repair buffer,2529,199.527,0,0
pse_top,final,setup-repair rebuilt logic,658,75.626,0,0
pse_top,final,cell area,27005,4209.888,0,0
