# written by flow/accounting/tables.py at commit a1569d9 from the release 1.1 layouts (those of 25d9447) and the sign-off record run of 25d9447
level,kind,in_cell_area,synth_count,synth_area_um2,final_count,final_area_um2,final_area_pct,added_1_synth,added_5_stitch,added_6_repair,added_7_clock,added_8_groute,added_9_route,added_10_route_repair,added_final
pse_lane,logic,True,15850,1642.801,15464,1621.121,33.976,15464,0,0,0,0,0,0,0
pse_lane,flop,True,7452,2173.032,7452,2716.968,56.944,7452,0,0,0,0,0,0,0
pse_lane,clock gate,True,25,6.561,25,12.991,0.272,25,0,0,0,0,0,0,0
pse_lane,tie cell,True,1,0.044,0,0,0.000,0,0,0,0,0,0,0,0
pse_lane,port buffer,True,0,0,484,38.360,0.804,0,0,484,0,0,0,0,0
pse_lane,scan enable tree,True,0,0,166,32.601,0.683,0,166,0,0,0,0,0,0
pse_lane,clock tree,True,0,0,398,78.382,1.643,0,0,0,398,0,0,0,0
pse_lane,hold buffer,True,0,0,1658,135.652,2.843,0,0,0,980,673,0,5,0
pse_lane,design-repair buffer,True,0,0,2,0.175,0.004,0,0,2,0,0,0,0,0
pse_lane,setup-repair buffer,True,0,0,1155,96.913,2.031,0,686,168,301,0,0,0,0
pse_lane,setup-repair rebuilt logic,True,0,0,359,38.141,0.799,0,0,215,144,0,0,0,0
pse_lane,tap,False,0,0,1144,33.359,,0,1144,0,0,0,0,0,0
pse_lane,filler,False,0,0,121998,3441.930,,0,0,0,0,0,0,0,121998
pse_lane,SRAM,False,4,2808.960,4,2808.960,,4,0,0,0,0,0,0,0
pse_lane,lane,False,0,0,0,0,,0,0,0,0,0,0,0,0
pse_lane,cell area,True,23328,3822.439,27163,4771.305,100.000,22941,852,869,1823,673,0,5,0
pse_top,logic,True,14687,1254.172,14249,1225.916,24.740,14249,0,0,0,0,0,0,0
pse_top,flop,True,6681,1948.223,6681,2451.817,49.480,6681,0,0,0,0,0,0,0
pse_top,clock gate,True,17,4.461,17,11.081,0.224,17,0,0,0,0,0,0,0
pse_top,tie cell,True,1,0.044,10,0.437,0.009,1,0,9,0,0,0,0,0
pse_top,port buffer,True,0,0,523,41.043,0.828,0,0,523,0,0,0,0,0
pse_top,scan enable tree,True,0,0,272,29.787,0.601,0,272,0,0,0,0,0,0
pse_top,clock tree,True,0,0,364,64.677,1.305,0,0,0,364,0,0,0,0
pse_top,hold buffer,True,0,0,5024,412.497,8.325,0,0,5,1353,3666,0,0,0
pse_top,design-repair buffer,True,0,0,4434,417.571,8.427,0,0,170,0,4264,0,0,0
pse_top,setup-repair buffer,True,0,0,2866,251.899,5.084,0,2522,212,132,0,0,0,0
pse_top,setup-repair rebuilt logic,True,0,0,520,48.464,0.978,0,0,257,249,14,0,0,0
pse_top,tap,False,0,0,6292,183.475,,0,6292,0,0,0,0,0,0
pse_top,filler,False,0,0,1478268,42944.574,,0,0,0,0,0,0,0,1478268
pse_top,SRAM,False,6,8426.880,6,8426.880,,6,0,0,0,0,0,0,0
pse_top,lane,False,4,51137.892,4,51137.892,,4,0,0,0,0,0,0,0
pse_top,cell area,True,21386,3206.900,34960,4955.188,100.000,20948,2794,1176,2098,7944,0,0,0
