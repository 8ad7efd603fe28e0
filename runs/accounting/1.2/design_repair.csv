# written by flow/accounting/tables.py at commit d8684d3 from the record run of 44ec973 and the sign-off record run of 44ec973
level,where,length,limit_broken_without,nets,buffers,area_um2,power_mw,median_worst_slew_without_ps,max_worst_slew_without_ps
pse_top,clear of macros,long wire,none,16,16,1.283,0.024,252.150,310.800
pse_top,clear of macros,long wire,slew,7,9,0.860,0.008,336.600,658.200
pse_top,clear of macros,shorter,none,35,35,2.829,0.038,258.000,313.700
pse_top,clear of macros,shorter,slew,18,18,1.837,0.016,346.150,456.600
pse_top,into a lane pin,long wire,slew,6,16,2.274,0.000,349.750,1656.000
pse_top,into a lane pin,shorter,none,32,32,2.552,0.003,278.800,313.100
pse_top,into a lane pin,shorter,slew,1,1,0.087,0.000,329.300,329.300
pse_top,over an SRAM,long wire,none,6,6,0.481,0.010,283.850,293.300
pse_top,over an SRAM,long wire,slew,10,12,1.196,0.015,347.450,874.900
pse_top,over an SRAM,shorter,none,19,19,1.560,0.024,264.400,313.000
pse_top,over an SRAM,shorter,slew,22,41,4.155,0.044,397.900,944.200
