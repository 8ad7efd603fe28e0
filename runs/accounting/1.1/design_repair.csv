# written by flow/accounting/tables.py at commit a1569d9 from the release 1.1 layouts (those of 25d9447) and the sign-off record run of 25d9447
level,where,length,limit_broken_without,nets,buffers,area_um2,power_mw,median_worst_slew_without_ps,max_worst_slew_without_ps
pse_lane,clear of macros,shorter,none,2,2,0.175,0.001,241.950,247.600
pse_top,clear of macros,long wire,none,6,22,2.406,0.012,267.350,295.500
pse_top,clear of macros,long wire,slew,9,30,2.741,0.007,392.000,553.600
pse_top,clear of macros,shorter,none,2438,3134,299.109,1.434,104.000,319.600
pse_top,clear of macros,shorter,slew,10,30,2.974,0.001,332.250,478.400
pse_top,into a lane pin,long wire,none,7,23,2.377,0.001,295.900,307.100
pse_top,into a lane pin,long wire,slew,4,10,0.875,0.000,361.750,400.500
pse_top,into a lane pin,shorter,none,382,471,38.243,0.131,89.350,317.900
pse_top,into an SRAM pin,shorter,none,243,398,36.392,0.305,99.100,225.100
pse_top,over an SRAM,long wire,none,1,1,0.087,0.000,175.300,175.300
pse_top,over an SRAM,long wire,slew,2,9,0.758,0.007,574.750,665.800
pse_top,over an SRAM,shorter,none,272,300,31.070,0.335,131.850,272.400
pse_top,over an SRAM,shorter,slew,2,6,0.539,0.002,431.700,494.500
