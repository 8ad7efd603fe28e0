# written by flow/accounting/tables.py at commit d8684d3 from the record run of 44ec973 and the sign-off record run of 44ec973
level,group,part,source,instances,internal_mw,switching_mw,leakage_mw,total_mw,share_pct
pse_lane,clock network,clock network,Liberty and activity,444,1.216,1.658,0.002,2.877,8.560
pse_lane,clock network,clock gate,Liberty and activity,41,0.027,0.003,0.000,0.030,0.090
pse_lane,clock network,clock tree,Liberty and activity,403,1.189,1.655,0.002,2.846,8.470
pse_lane,registers,registers,Liberty and activity,7452,5.323,0.264,0.002,5.590,16.634
pse_lane,combinational,combinational,Liberty and activity,16383,0.423,1.334,0.004,1.760,5.238
pse_lane,combinational,hold buffer,Liberty and activity,218,0.037,0.019,0.000,0.056,0.166
pse_lane,combinational,logic,Liberty and activity,14302,0.306,0.984,0.002,1.291,3.842
pse_lane,combinational,port buffer,Liberty and activity,484,0.045,0.055,0.000,0.100,0.299
pse_lane,combinational,scan enable tree,Liberty and activity,182,0.000,0.000,0.001,0.001,0.002
pse_lane,combinational,setup-repair buffer,Liberty and activity,1004,0.030,0.261,0.001,0.292,0.868
pse_lane,combinational,setup-repair rebuilt logic,Liberty and activity,193,0.005,0.015,0.000,0.020,0.061
pse_lane,SRAMs,SRAMs,Liberty and activity,4,10.773,0.089,0.516,11.378,33.858
pse_lane,SRAMs,SRAM estimate per instance,specification estimate,4,,,,12.000,35.710
pse_lane,taps and fillers,taps and fillers,Liberty and activity,131487,0.000,0.000,0.000,0.000,0.000
pse_lane,total,total,sign-off,,,,,33.604,100.000
pse_top,clock network,clock network,Liberty and activity,402,1.017,2.420,0.001,3.438,1.741
pse_top,clock network,clock gate,Liberty and activity,17,0.007,0.001,0.000,0.008,0.004
pse_top,clock network,clock tree,Liberty and activity,385,1.010,2.419,0.001,3.430,1.737
pse_top,registers,registers,Liberty and activity,6681,7.932,0.431,0.002,8.365,4.236
pse_top,combinational,combinational,Liberty and activity,19922,0.834,3.258,0.003,4.094,2.073
pse_top,combinational,design-repair buffer,Liberty and activity,205,0.030,0.154,0.000,0.184,0.093
pse_top,combinational,hold buffer,Liberty and activity,1615,0.275,0.201,0.000,0.476,0.241
pse_top,combinational,logic,Liberty and activity,13793,0.208,1.061,0.001,1.271,0.644
pse_top,combinational,port buffer,Liberty and activity,526,0.060,0.138,0.000,0.198,0.100
pse_top,combinational,scan enable tree,Liberty and activity,586,0.000,0.000,0.000,0.000,0.000
pse_top,combinational,setup-repair buffer,Liberty and activity,2529,0.239,1.650,0.001,1.890,0.957
pse_top,combinational,setup-repair rebuilt logic,Liberty and activity,658,0.021,0.054,0.000,0.075,0.038
pse_top,combinational,tie cell,Liberty and activity,10,0.000,0.000,0.000,0.000,0.000
pse_top,SRAMs,SRAMs,Liberty and activity,6,16.200,0.180,0.773,17.152,8.686
pse_top,SRAMs,SRAM estimate per instance,specification estimate,6,,,,30.000,15.192
pse_top,lanes,lanes,Liberty and activity,4,0.000,0.000,0.000,0.000,0.000
pse_top,lanes,lane workload power,lane sign-off,4,,,,134.418,68.071
pse_top,taps and fillers,taps and fillers,Liberty and activity,1509702,0.000,0.000,0.000,0.000,0.000
pse_top,total,total,sign-off,,,,,197.468,100.000
