# written by flow/accounting/tables.py at commit a1569d9 from the release 1.1 layouts (those of 25d9447) and the sign-off record run of 25d9447
level,group,missed_flow_func_SS,under_10ps_flow_func_SS,missed_flow_func_FF,under_10ps_flow_func_FF,missed_signoff_func_SS,missed_signoff_func_TT,missed_signoff_func_FF,missed_signoff_shift_SS,missed_signoff_shift_TT,missed_signoff_shift_FF
pse_lane,SRAM input pins,0,0,36,37,0,0,36,0,0,36
pse_lane,register behind input cfg_,37,37,37,38,37,37,37,37,37,37
pse_lane,register behind input fill_,270,279,280,280,270,279,280,270,279,280
pse_lane,register behind input rec_credit,0,0,0,1,0,0,0,0,0,0
pse_lane,register behind input rst_n,0,0,0,0,0,0,0,0,0,0
pse_lane,register behind input scan_,0,0,0,0,0,0,0,0,0,0
pse_lane,register to register in u_page_bank,0,0,0,0,0,0,0,0,0,0
pse_lane,scan path (SI),4,4,4,207,4,4,4,4,4,4
pse_top,SRAM input pins,0,0,12,51,0,0,12,0,0,12
pse_top,lane input cfg_,0,0,0,0,0,0,0,0,0,0
pse_top,lane input fill_,0,0,0,0,0,0,0,0,0,0
pse_top,register behind input axi_clken,1,1,1,1,1,1,1,1,1,1
pse_top,register behind input pg_,211,249,249,253,211,243,249,208,243,249
pse_top,register behind input res_ready,0,0,0,0,0,0,0,0,0,0
pse_top,register behind input s_axi_,58,59,59,61,58,59,59,57,59,59
pse_top,register behind input scan_,0,0,0,0,0,0,0,0,0,0
pse_top,register behind lane output evt_,1,1,0,1,0,0,0,0,0,0
pse_top,register behind lane output rec_,484,504,205,465,0,0,0,0,0,0
pse_top,register behind lane output slot_,2,2,2,2,0,0,0,0,0,0
pse_top,register to register in u_config,0,0,0,0,0,0,0,0,0,0
pse_top,register to register in u_distributor,0,0,0,0,0,0,0,0,0,0
pse_top,register to register in u_merge,0,0,0,0,0,0,0,0,0,0
pse_top,register to register in u_result_buffer,0,0,0,0,0,0,0,0,0,0
pse_top,scan path (SI),9,13,9,180,0,0,0,0,0,0
