# written by flow/accounting/tables.py at commit a1569d9 from the release 1.1 layouts (those of 25d9447) and the sign-off record run of 25d9447
level,run,buffers,missed_with,under_10ps_with,missed_without,under_10ps_without
pse_lane,flow_func_SS,1658,0,0,311,320
pse_lane,flow_func_FF,1658,0,0,357,563
pse_lane,signoff_func_SS,1658,0,0,311,320
pse_lane,signoff_func_TT,1658,0,0,320,324
pse_lane,signoff_func_FF,1658,0,0,357,563
pse_lane,signoff_shift_SS,1658,0,0,311,320
pse_lane,signoff_shift_TT,1658,0,0,320,324
pse_lane,signoff_shift_FF,1658,0,0,357,563
pse_top,flow_func_SS,5024,0,0,766,829
pse_top,flow_func_FF,5024,0,1,537,1014
pse_top,signoff_func_SS,5024,0,0,270,309
pse_top,signoff_func_TT,5024,0,0,303,315
pse_top,signoff_func_FF,5024,0,1,321,536
pse_top,signoff_shift_SS,5024,0,0,266,308
pse_top,signoff_shift_TT,5024,0,0,303,313
pse_top,signoff_shift_FF,5024,0,1,321,536
