# written by flow/accounting/tables.py at commit a1569d9 from the release 1.1 layouts (those of 25d9447) and the sign-off record run of 25d9447
level,group,buffers,area_um2,power_mw,added_7_clock,added_8_groute,added_later,endpoints_reached,median_worst_slack_ps,buffers_over_20ps
pse_lane,SRAM input pins,127,10.775,0.064,118,9,0,92,22.732,106
pse_lane,register behind input cfg_,75,6.401,0.000,75,0,0,38,14.068,0
pse_lane,register behind input fill_,601,55.798,0.157,563,38,0,298,17.054,88
pse_lane,register behind input rec_credit,1,0.073,0.000,1,0,0,1,16.333,0
pse_lane,register behind input rst_n,2,0.146,0.000,2,0,0,16,24.152,2
pse_lane,register behind input scan_,1,0.073,0.000,0,1,0,1,36.755,1
pse_lane,register to register in u_page_bank,1,0.073,0.000,0,1,0,1,25.985,1
pse_lane,scan path (SI),850,62.315,0.008,221,624,5,846,24.091,816
pse_top,SRAM input pins,152,11.956,0.069,150,2,0,178,34.306,126
pse_top,lane input cfg_,153,12.466,0.000,0,153,0,49,63.218,153
pse_top,lane input fill_,1471,124.032,0.391,0,1467,4,466,63.397,1471
pse_top,register behind input axi_clken,4,0.292,0.003,4,0,0,1,16.618,0
pse_top,register behind input pg_,669,57.518,0.211,645,24,0,255,18.376,166
pse_top,register behind input res_ready,2,0.146,0.000,0,2,0,1,46.086,2
pse_top,register behind input s_axi_,181,16.432,0.000,154,27,0,61,21.783,95
pse_top,register behind input scan_,1,0.073,0.000,0,0,1,213,92.055,1
pse_top,register behind lane output evt_,33,2.522,0.001,1,32,0,20,57.715,33
pse_top,register behind lane output rec_,735,57.285,0.009,178,557,0,938,50.210,735
pse_top,register behind lane output slot_,17,1.327,0.000,5,12,0,5,54.024,17
pse_top,register to register in u_config,512,42.719,0.000,0,512,0,388,46.052,512
pse_top,register to register in u_distributor,1,0.073,0.000,0,1,0,1,28.399,1
pse_top,register to register in u_merge,723,56.643,0.003,0,723,0,487,73.552,723
pse_top,register to register in u_result_buffer,2,0.146,0.000,0,2,0,2,27.809,2
pse_top,scan path (SI),368,28.868,0.006,216,152,0,328,43.340,343
