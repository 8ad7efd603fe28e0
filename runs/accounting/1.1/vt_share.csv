# written by flow/accounting/tables.py at commit a1569d9 from the release 1.1 layouts (those of 25d9447) and the sign-off record run of 25d9447
level,flavour,cells,cells_pct,area_um2,area_pct
pse_lane,L,3299,12.145,409.144,8.575
pse_lane,R,23864,87.855,4362.161,91.425
pse_lane,SL,0,0.000,0,0.000
pse_top,L,3719,10.638,402.816,8.129
pse_top,R,31241,89.362,4552.372,91.871
pse_top,SL,0,0.000,0,0.000
