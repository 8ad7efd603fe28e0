# written by flow/accounting/tables.py at commit d8684d3 from the record run of 44ec973 and the sign-off record run of 44ec973
level,group,missed_flow_func_SS,under_10ps_flow_func_SS,missed_flow_func_FF,under_10ps_flow_func_FF,missed_signoff_func_SS,missed_signoff_func_TT,missed_signoff_func_FF,missed_signoff_shift_SS,missed_signoff_shift_TT,missed_signoff_shift_FF
pse_lane,SRAM input pins,0,0,38,42,0,0,38,0,0,38
pse_lane,register behind input fill_,95,100,76,96,95,69,76,95,69,76
pse_lane,scan path (SI),4,4,5,6,4,4,5,4,4,5
pse_top,SRAM input pins,0,0,21,37,0,0,21,0,0,21
pse_top,lane input fill_,0,0,0,0,0,0,0,0,0,0
pse_top,lane input rec_credit,0,0,0,0,0,0,0,0,0,0
pse_top,lane input scan_,0,0,0,0,0,0,0,0,0,0
pse_top,register behind input axi_clken,1,1,1,1,1,1,1,1,1,1
pse_top,register behind input pg_,245,246,251,253,245,248,251,245,249,251
pse_top,register behind input s_axi_,57,57,58,59,57,58,58,57,58,59
pse_top,register behind lane output rec_,0,0,0,0,0,0,0,0,0,0
pse_top,register behind lane output slot_,1,1,0,0,0,0,0,0,0,0
pse_top,scan path (SI),13,14,54,69,0,5,54,0,5,54
