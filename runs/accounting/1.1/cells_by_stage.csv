# written by flow/accounting/tables.py at commit a1569d9 from the release 1.1 layouts (those of 25d9447) and the sign-off record run of 25d9447
level,stage,kind,count,area_um2,added,removed
pse_lane,1_synth,logic,15850,1642.801,0,0
pse_lane,1_synth,flop,7452,2173.032,0,0
pse_lane,1_synth,clock gate,25,6.561,0,0
pse_lane,1_synth,tie cell,1,0.044,0,0
pse_lane,1_synth,port buffer,0,0,0,0
pse_lane,1_synth,scan enable tree,0,0,0,0
pse_lane,1_synth,clock tree,0,0,0,0
pse_lane,1_synth,hold buffer,0,0,0,0
pse_lane,1_synth,design-repair buffer,0,0,0,0
pse_lane,1_synth,setup-repair buffer,0,0,0,0
pse_lane,1_synth,setup-repair rebuilt logic,0,0,0,0
pse_lane,1_synth,cell area,23328,3822.439,0,0
pse_lane,5_stitch,logic,15795,1644.405,0,55
pse_lane,5_stitch,flop,7452,2716.283,0,0
pse_lane,5_stitch,clock gate,25,6.561,0,0
pse_lane,5_stitch,tie cell,0,0,0,1
pse_lane,5_stitch,port buffer,0,0,0,0
pse_lane,5_stitch,scan enable tree,247,28.810,247,0
pse_lane,5_stitch,clock tree,0,0,0,0
pse_lane,5_stitch,hold buffer,0,0,0,0
pse_lane,5_stitch,design-repair buffer,0,0,0,0
pse_lane,5_stitch,setup-repair buffer,903,63.642,903,0
pse_lane,5_stitch,setup-repair rebuilt logic,0,0,0,0
pse_lane,5_stitch,cell area,24422,4459.701,1150,56
pse_lane,6_repair,logic,15541,1630.131,0,254
pse_lane,6_repair,flop,7452,2717.916,0,0
pse_lane,6_repair,clock gate,25,6.561,0,0
pse_lane,6_repair,tie cell,0,0,0,0
pse_lane,6_repair,port buffer,484,35.298,484,0
pse_lane,6_repair,scan enable tree,166,37.471,0,81
pse_lane,6_repair,clock tree,0,0,0,0
pse_lane,6_repair,hold buffer,0,0,0,0
pse_lane,6_repair,design-repair buffer,3,0.262,3,0
pse_lane,6_repair,setup-repair buffer,958,80.598,195,140
pse_lane,6_repair,setup-repair rebuilt logic,312,32.820,312,0
pse_lane,6_repair,cell area,24941,4541.058,994,475
pse_lane,7_clock,logic,15464,1621.442,0,77
pse_lane,7_clock,flop,7452,2718.222,0,0
pse_lane,7_clock,clock gate,25,12.991,0,0
pse_lane,7_clock,tie cell,0,0,0,0
pse_lane,7_clock,port buffer,484,35.473,0,0
pse_lane,7_clock,scan enable tree,166,33.534,0,0
pse_lane,7_clock,clock tree,398,78.382,398,0
pse_lane,7_clock,hold buffer,980,81.735,980,0
pse_lane,7_clock,design-repair buffer,2,0.175,0,1
pse_lane,7_clock,setup-repair buffer,1155,100.821,301,104
pse_lane,7_clock,setup-repair rebuilt logic,359,38.447,144,97
pse_lane,7_clock,cell area,26485,4721.223,1823,279
pse_lane,8_groute,logic,15464,1621.121,0,0
pse_lane,8_groute,flop,7452,2716.968,0,0
pse_lane,8_groute,clock gate,25,12.991,0,0
pse_lane,8_groute,tie cell,0,0,0,0
pse_lane,8_groute,port buffer,484,38.360,0,0
pse_lane,8_groute,scan enable tree,166,32.601,0,0
pse_lane,8_groute,clock tree,398,78.382,0,0
pse_lane,8_groute,hold buffer,1653,135.142,673,0
pse_lane,8_groute,design-repair buffer,2,0.175,0,0
pse_lane,8_groute,setup-repair buffer,1155,96.913,0,0
pse_lane,8_groute,setup-repair rebuilt logic,359,38.141,0,0
pse_lane,8_groute,cell area,27158,4770.795,673,0
pse_lane,9_route,logic,15464,1621.121,0,0
pse_lane,9_route,flop,7452,2716.968,0,0
pse_lane,9_route,clock gate,25,12.991,0,0
pse_lane,9_route,tie cell,0,0,0,0
pse_lane,9_route,port buffer,484,38.360,0,0
pse_lane,9_route,scan enable tree,166,32.601,0,0
pse_lane,9_route,clock tree,398,78.382,0,0
pse_lane,9_route,hold buffer,1653,135.142,0,0
pse_lane,9_route,design-repair buffer,2,0.175,0,0
pse_lane,9_route,setup-repair buffer,1155,96.913,0,0
pse_lane,9_route,setup-repair rebuilt logic,359,38.141,0,0
pse_lane,9_route,cell area,27158,4770.795,0,0
pse_lane,10_route_repair,logic,15464,1621.121,0,0
pse_lane,10_route_repair,flop,7452,2716.968,0,0
pse_lane,10_route_repair,clock gate,25,12.991,0,0
pse_lane,10_route_repair,tie cell,0,0,0,0
pse_lane,10_route_repair,port buffer,484,38.360,0,0
pse_lane,10_route_repair,scan enable tree,166,32.601,0,0
pse_lane,10_route_repair,clock tree,398,78.382,0,0
pse_lane,10_route_repair,hold buffer,1658,135.652,5,0
pse_lane,10_route_repair,design-repair buffer,2,0.175,0,0
pse_lane,10_route_repair,setup-repair buffer,1155,96.913,0,0
pse_lane,10_route_repair,setup-repair rebuilt logic,359,38.141,0,0
pse_lane,10_route_repair,cell area,27163,4771.305,5,0
pse_lane,final,logic,15464,1621.121,0,0
pse_lane,final,flop,7452,2716.968,0,0
pse_lane,final,clock gate,25,12.991,0,0
pse_lane,final,tie cell,0,0,0,0
pse_lane,final,port buffer,484,38.360,0,0
pse_lane,final,scan enable tree,166,32.601,0,0
pse_lane,final,clock tree,398,78.382,0,0
pse_lane,final,hold buffer,1658,135.652,0,0
pse_lane,final,design-repair buffer,2,0.175,0,0
pse_lane,final,setup-repair buffer,1155,96.913,0,0
pse_lane,final,setup-repair rebuilt logic,359,38.141,0,0
pse_lane,final,cell area,27163,4771.305,0,0
pse_top,1_synth,logic,14687,1254.172,0,0
pse_top,1_synth,flop,6681,1948.223,0,0
pse_top,1_synth,clock gate,17,4.461,0,0
pse_top,1_synth,tie cell,1,0.044,0,0
pse_top,1_synth,port buffer,0,0,0,0
pse_top,1_synth,scan enable tree,0,0,0,0
pse_top,1_synth,clock tree,0,0,0,0
pse_top,1_synth,hold buffer,0,0,0,0
pse_top,1_synth,design-repair buffer,0,0,0,0
pse_top,1_synth,setup-repair buffer,0,0,0,0
pse_top,1_synth,setup-repair rebuilt logic,0,0,0,0
pse_top,1_synth,cell area,21386,3206.900,0,0
pse_top,5_stitch,logic,14664,1255.061,0,23
pse_top,5_stitch,flop,6681,2435.268,0,0
pse_top,5_stitch,clock gate,17,4.461,0,0
pse_top,5_stitch,tie cell,1,0.044,0,0
pse_top,5_stitch,port buffer,0,0,0,0
pse_top,5_stitch,scan enable tree,585,68.234,585,0
pse_top,5_stitch,clock tree,0,0,0,0
pse_top,5_stitch,hold buffer,0,0,0,0
pse_top,5_stitch,design-repair buffer,0,0,0,0
pse_top,5_stitch,setup-repair buffer,3236,302.418,3236,0
pse_top,5_stitch,setup-repair rebuilt logic,0,0,0,0
pse_top,5_stitch,cell area,25184,4065.487,3821,23
pse_top,6_repair,logic,14392,1232.899,0,272
pse_top,6_repair,flop,6681,2439.657,0,0
pse_top,6_repair,clock gate,17,4.461,0,0
pse_top,6_repair,tie cell,10,0.437,9,0
pse_top,6_repair,port buffer,523,38.550,523,0
pse_top,6_repair,scan enable tree,514,48.901,0,71
pse_top,6_repair,clock tree,0,0,0,0
pse_top,6_repair,hold buffer,15,1.210,15,0
pse_top,6_repair,design-repair buffer,206,19.333,206,0
pse_top,6_repair,setup-repair buffer,3181,285.958,340,395
pse_top,6_repair,setup-repair rebuilt logic,369,34.073,369,0
pse_top,6_repair,cell area,25908,4105.480,1462,738
pse_top,7_clock,logic,14258,1219.530,0,134
pse_top,7_clock,flop,6681,2438.869,0,0
pse_top,7_clock,clock gate,17,11.081,0,0
pse_top,7_clock,tie cell,10,0.437,0,0
pse_top,7_clock,port buffer,523,38.754,0,0
pse_top,7_clock,scan enable tree,272,34.292,0,242
pse_top,7_clock,clock tree,364,64.677,364,0
pse_top,7_clock,hold buffer,1358,111.581,1353,10
pse_top,7_clock,design-repair buffer,170,14.536,0,36
pse_top,7_clock,setup-repair buffer,2867,249.012,133,447
pse_top,7_clock,setup-repair rebuilt logic,512,45.767,254,111
pse_top,7_clock,cell area,27032,4228.535,2104,980
pse_top,8_groute,logic,14249,1225.916,0,9
pse_top,8_groute,flop,6681,2451.817,0,0
pse_top,8_groute,clock gate,17,11.081,0,0
pse_top,8_groute,tie cell,10,0.437,0,0
pse_top,8_groute,port buffer,523,41.043,0,0
pse_top,8_groute,scan enable tree,272,29.787,0,0
pse_top,8_groute,clock tree,364,64.677,0,0
pse_top,8_groute,hold buffer,5024,412.322,3666,0
pse_top,8_groute,design-repair buffer,4434,417.571,4264,0
pse_top,8_groute,setup-repair buffer,2866,251.899,0,1
pse_top,8_groute,setup-repair rebuilt logic,520,48.464,14,6
pse_top,8_groute,cell area,34960,4955.013,7944,16
pse_top,9_route,logic,14249,1225.916,0,0
pse_top,9_route,flop,6681,2451.817,0,0
pse_top,9_route,clock gate,17,11.081,0,0
pse_top,9_route,tie cell,10,0.437,0,0
pse_top,9_route,port buffer,523,41.043,0,0
pse_top,9_route,scan enable tree,272,29.787,0,0
pse_top,9_route,clock tree,364,64.677,0,0
pse_top,9_route,hold buffer,5024,412.322,0,0
pse_top,9_route,design-repair buffer,4434,417.571,0,0
pse_top,9_route,setup-repair buffer,2866,251.899,0,0
pse_top,9_route,setup-repair rebuilt logic,520,48.464,0,0
pse_top,9_route,cell area,34960,4955.013,0,0
pse_top,10_route_repair,logic,14249,1225.916,0,0
pse_top,10_route_repair,flop,6681,2451.817,0,0
pse_top,10_route_repair,clock gate,17,11.081,0,0
pse_top,10_route_repair,tie cell,10,0.437,0,0
pse_top,10_route_repair,port buffer,523,41.043,0,0
pse_top,10_route_repair,scan enable tree,272,29.787,0,0
pse_top,10_route_repair,clock tree,364,64.677,0,0
pse_top,10_route_repair,hold buffer,5024,412.497,0,0
pse_top,10_route_repair,design-repair buffer,4434,417.571,0,0
pse_top,10_route_repair,setup-repair buffer,2866,251.899,0,0
pse_top,10_route_repair,setup-repair rebuilt logic,520,48.464,0,0
pse_top,10_route_repair,cell area,34960,4955.188,0,0
pse_top,final,logic,14249,1225.916,0,0
pse_top,final,flop,6681,2451.817,0,0
pse_top,final,clock gate,17,11.081,0,0
pse_top,final,tie cell,10,0.437,0,0
pse_top,final,port buffer,523,41.043,0,0
pse_top,final,scan enable tree,272,29.787,0,0
pse_top,final,clock tree,364,64.677,0,0
pse_top,final,hold buffer,5024,412.497,0,0
pse_top,final,design-repair buffer,4434,417.571,0,0
pse_top,final,setup-repair buffer,2866,251.899,0,0
pse_top,final,setup-repair rebuilt logic,520,48.464,0,0
pse_top,final,cell area,34960,4955.188,0,0
