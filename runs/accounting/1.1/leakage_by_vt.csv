# written by flow/accounting/tables.py at commit a1569d9 from the release 1.1 layouts (those of 25d9447) and the sign-off record run of 25d9447
level,flavour,cells,leakage_uw,share_pct
pse_lane,L,3299,5.741,61.268
pse_lane,R,23864,3.629,38.732
pse_lane,SL,0,0.000,0.000
pse_top,L,3719,5.482,55.360
pse_top,R,31241,4.421,44.640
pse_top,SL,0,0.000,0.000
