# written by flow/accounting/tables.py at commit d8684d3 from the record run of 44ec973 and the sign-off record run of 44ec973
level,run,buffers,missed_with,under_10ps_with,missed_without,under_10ps_without
pse_lane,flow_func_SS,218,0,0,99,104
pse_lane,flow_func_FF,218,0,0,119,144
pse_lane,signoff_func_SS,218,0,0,99,104
pse_lane,signoff_func_TT,218,0,7,73,100
pse_lane,signoff_func_FF,218,0,0,119,144
pse_lane,signoff_shift_SS,218,0,0,99,104
pse_lane,signoff_shift_TT,218,0,7,73,100
pse_lane,signoff_shift_FF,218,0,0,119,144
pse_top,flow_func_SS,1615,0,0,317,319
pse_top,flow_func_FF,1615,0,0,385,419
pse_top,signoff_func_SS,1615,0,0,303,304
pse_top,signoff_func_TT,1615,0,0,312,326
pse_top,signoff_func_FF,1615,0,0,385,419
pse_top,signoff_shift_SS,1615,0,0,303,304
pse_top,signoff_shift_TT,1615,0,0,313,326
pse_top,signoff_shift_FF,1615,0,0,386,420
