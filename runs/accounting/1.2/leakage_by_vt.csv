# written by flow/accounting/tables.py at commit d8684d3 from the record run of 44ec973 and the sign-off record run of 44ec973
level,flavour,cells,leakage_uw,share_pct
pse_lane,L,2318,4.530,56.620
pse_lane,R,21961,3.470,43.380
pse_lane,SL,0,0.000,0.000
pse_top,L,1258,1.974,35.902
pse_top,R,25747,3.525,64.098
pse_top,SL,0,0.000,0.000
