# written by flow/accounting/tables.py at commit d8684d3 from the record run of 44ec973 and the sign-off record run of 44ec973
level,kind,in_cell_area,synth_count,synth_area_um2,final_count,final_area_um2,final_area_pct,added_1_synth,added_5_stitch,added_6_repair,added_7_clock,added_8_groute,added_9_route,added_10_route_repair,added_final
pse_lane,logic,True,14575,1530.638,14302,1517.661,33.584,14302,0,0,0,0,0,0,0
pse_lane,flop,True,7452,2173.032,7452,2717.377,60.132,7452,0,0,0,0,0,0,0
pse_lane,clock gate,True,41,10.760,41,24.203,0.536,41,0,0,0,0,0,0,0
pse_lane,tie cell,True,1,0.044,0,0,0.000,0,0,0,0,0,0,0,0
pse_lane,port buffer,True,0,0,484,35.502,0.786,0,0,484,0,0,0,0,0
pse_lane,scan enable tree,True,0,0,182,22.147,0.490,0,182,0,0,0,0,0,0
pse_lane,clock tree,True,0,0,403,84.972,1.880,0,0,0,403,0,0,0,0
pse_lane,hold buffer,True,0,0,218,17.875,0.396,0,0,0,215,3,0,0,0
pse_lane,design-repair buffer,True,0,0,0,0,0.000,0,0,0,0,0,0,0,0
pse_lane,setup-repair buffer,True,0,0,1004,80.059,1.772,0,558,152,244,50,0,0,0
pse_lane,setup-repair rebuilt logic,True,0,0,193,19.216,0.425,0,0,193,0,0,0,0,0
pse_lane,tap,False,0,0,1144,33.359,,0,1144,0,0,0,0,0,0
pse_lane,filler,False,0,0,130343,3694.222,,0,0,0,0,0,0,0,130343
pse_lane,SRAM,False,4,2808.960,4,2808.960,,4,0,0,0,0,0,0,0
pse_lane,lane,False,0,0,0,0,,0,0,0,0,0,0,0,0
pse_lane,cell area,True,22069,3714.474,24279,4519.013,100.000,21795,740,829,862,53,0,0,0
pse_top,logic,True,14671,1250.118,13793,1183.459,28.111,13793,0,0,0,0,0,0,0
pse_top,flop,True,6681,1948.253,6681,2436.989,57.887,6681,0,0,0,0,0,0,0
pse_top,clock gate,True,17,4.461,17,11.081,0.263,17,0,0,0,0,0,0,0
pse_top,tie cell,True,1,0.044,10,0.437,0.010,1,0,9,0,0,0,0,0
pse_top,port buffer,True,0,0,526,39.322,0.934,0,0,526,0,0,0,0,0
pse_top,scan enable tree,True,0,0,586,55.244,1.312,0,586,0,0,0,0,0,0
pse_top,clock tree,True,0,0,385,56.541,1.343,0,0,0,385,0,0,0,0
pse_top,hold buffer,True,0,0,1615,132.547,3.148,0,0,19,1093,470,0,33,0
pse_top,design-repair buffer,True,0,0,205,19.114,0.454,0,0,205,0,0,0,0,0
pse_top,setup-repair buffer,True,0,0,2529,199.527,4.739,0,1480,648,401,0,0,0,0
pse_top,setup-repair rebuilt logic,True,0,0,658,75.626,1.796,0,0,472,116,70,0,0,0
pse_top,tap,False,0,0,6292,183.475,,0,6292,0,0,0,0,0,0
pse_top,filler,False,0,0,1503410,43689.874,,0,0,0,0,0,0,0,1503410
pse_top,SRAM,False,6,8426.880,6,8426.880,,6,0,0,0,0,0,0,0
pse_top,lane,False,4,51137.892,4,51137.892,,4,0,0,0,0,0,0,0
pse_top,cell area,True,21370,3202.876,27005,4209.888,100.000,20492,2066,1879,1995,540,0,33,0
