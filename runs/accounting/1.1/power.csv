# written by flow/accounting/tables.py at commit a1569d9 from the release 1.1 layouts (those of 25d9447) and the sign-off record run of 25d9447
level,group,part,source,instances,internal_mw,switching_mw,leakage_mw,total_mw,share_pct
pse_lane,clock network,clock network,Liberty and activity,423,1.145,1.801,0.002,2.947,8.503
pse_lane,clock network,clock gate,Liberty and activity,25,0.014,0.000,0.000,0.014,0.042
pse_lane,clock network,clock tree,Liberty and activity,398,1.131,1.800,0.001,2.933,8.461
pse_lane,registers,registers,Liberty and activity,7452,6.102,0.255,0.002,6.360,18.349
pse_lane,combinational,combinational,Liberty and activity,19288,0.565,1.404,0.005,1.974,5.696
pse_lane,combinational,design-repair buffer,Liberty and activity,2,0.000,0.001,0.000,0.001,0.002
pse_lane,combinational,hold buffer,Liberty and activity,1658,0.158,0.071,0.000,0.229,0.662
pse_lane,combinational,logic,Liberty and activity,15464,0.309,0.990,0.003,1.301,3.755
pse_lane,combinational,port buffer,Liberty and activity,484,0.057,0.045,0.000,0.103,0.297
pse_lane,combinational,scan enable tree,Liberty and activity,166,0.000,0.000,0.001,0.001,0.003
pse_lane,combinational,setup-repair buffer,Liberty and activity,1155,0.031,0.267,0.001,0.299,0.862
pse_lane,combinational,setup-repair rebuilt logic,Liberty and activity,359,0.010,0.030,0.000,0.040,0.116
pse_lane,SRAMs,SRAMs,Liberty and activity,4,10.773,0.090,0.516,11.379,32.830
pse_lane,SRAMs,SRAM estimate per instance,specification estimate,4,,,,12.000,34.622
pse_lane,taps and fillers,taps and fillers,Liberty and activity,123142,0.000,0.000,0.000,0.000,0.000
pse_lane,total,total,sign-off,,,,,34.660,100.000
pse_top,clock network,clock network,Liberty and activity,381,1.305,2.386,0.001,3.693,1.817
pse_top,clock network,clock gate,Liberty and activity,17,0.009,0.005,0.000,0.014,0.007
pse_top,clock network,clock tree,Liberty and activity,364,1.296,2.381,0.001,3.679,1.810
pse_top,registers,registers,Liberty and activity,6681,7.954,0.351,0.002,8.307,4.087
pse_top,combinational,combinational,Liberty and activity,27898,1.737,3.728,0.007,5.472,2.692
pse_top,combinational,design-repair buffer,Liberty and activity,4434,0.557,1.677,0.001,2.236,1.100
pse_top,combinational,hold buffer,Liberty and activity,5024,0.499,0.193,0.001,0.693,0.341
pse_top,combinational,logic,Liberty and activity,14249,0.215,0.551,0.002,0.768,0.378
pse_top,combinational,port buffer,Liberty and activity,523,0.061,0.104,0.000,0.165,0.081
pse_top,combinational,scan enable tree,Liberty and activity,272,0.000,0.000,0.001,0.001,0.000
pse_top,combinational,setup-repair buffer,Liberty and activity,2866,0.390,1.175,0.002,1.567,0.771
pse_top,combinational,setup-repair rebuilt logic,Liberty and activity,520,0.015,0.028,0.000,0.043,0.021
pse_top,combinational,tie cell,Liberty and activity,10,0.000,0.000,0.000,0.000,0.000
pse_top,SRAMs,SRAMs,Liberty and activity,6,16.200,0.176,0.773,17.149,8.437
pse_top,SRAMs,SRAM estimate per instance,specification estimate,6,,,,30.000,14.759
pse_top,lanes,lanes,Liberty and activity,4,0.000,0.000,0.000,0.000,0.000
pse_top,lanes,lane workload power,lane sign-off,4,,,,138.638,68.208
pse_top,taps and fillers,taps and fillers,Liberty and activity,1484560,0.000,0.000,0.000,0.000,0.000
pse_top,total,total,sign-off,,,,,203.259,100.000
