# written by flow/accounting/tables.py at commit d8684d3 from the record run of 44ec973 and the sign-off record run of 44ec973
level,flavour,cells,cells_pct,area_um2,area_pct
pse_lane,L,2318,9.547,291.061,6.441
pse_lane,R,21961,90.453,4227.952,93.559
pse_lane,SL,0,0.000,0,0.000
pse_top,L,1258,4.658,156.400,3.715
pse_top,R,25747,95.342,4053.488,96.285
pse_top,SL,0,0.000,0,0.000
