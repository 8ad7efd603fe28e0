name,figure,value
pse_lane,bench_page_cycles,142.6
pse_lane,cell_area_um2,4765.9
pse_lane,core_area_um2,8246.59
pse_lane,die_area_um2,12784.5
pse_lane,excepted_endpoints,0
pse_lane,exceptions,4
pse_lane,hold_slack_ns,0.009176
pse_lane,period_ns,1
pse_lane,power_mw,34.4976
pse_lane,setup_slack_ns,0.063496
pse_lane,synth_cells,23328
pse_lane,timed_endpoints,30734
pse_lane,wire_length_um,188555
