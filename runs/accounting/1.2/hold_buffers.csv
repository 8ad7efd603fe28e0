# written by flow/accounting/tables.py at commit d8684d3 from the record run of 44ec973 and the sign-off record run of 44ec973
level,group,buffers,area_um2,power_mw,added_7_clock,added_8_groute,added_later,endpoints_reached,median_worst_slack_ps,buffers_over_20ps
pse_lane,SRAM input pins,104,8.748,0.032,104,0,0,44,21.545,90
pse_lane,register behind input fill_,102,8.194,0.024,100,2,0,102,11.514,0
pse_lane,scan path (SI),12,0.933,0.000,11,1,0,8,8.985,1
pse_top,SRAM input pins,425,31.945,0.222,74,322,29,325,43.469,373
pse_top,lane input fill_,14,1.079,0.004,0,0,14,7,68.950,14
pse_top,lane input rec_credit,2,0.146,0.000,0,0,2,1,77.918,2
pse_top,lane input scan_,3,0.248,0.000,0,0,3,3,91.012,3
pse_top,register behind input axi_clken,4,0.379,0.004,4,0,0,1,20.184,4
pse_top,register behind input pg_,757,65.479,0.241,750,7,0,256,16.870,84
pse_top,register behind input s_axi_,181,15.644,0.000,138,43,0,61,21.487,132
pse_top,register behind lane output rec_,66,4.811,0.001,0,66,0,109,37.773,66
pse_top,register behind lane output slot_,5,0.365,0.000,2,3,0,2,38.252,5
pse_top,scan path (SI),158,12.451,0.004,125,29,4,118,16.012,32
