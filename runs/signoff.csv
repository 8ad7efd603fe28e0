name,figure,value
pse_lane,bench_page_cycles,142.6
pse_lane,cell_area_um2,4519.01
pse_lane,core_area_um2,8246.59
pse_lane,die_area_um2,12784.5
pse_lane,excepted_endpoints,0
pse_lane,exceptions,4
pse_lane,hold_slack_ns,0.000733
pse_lane,period_ns,1
pse_lane,power_mw,33.6044
pse_lane,setup_slack_ns,0.01796
pse_lane,synth_cells,22069
pse_lane,timed_endpoints,30766
pse_lane,wire_length_um,183256
pse_lane_eco,bench_page_cycles,142.6
pse_lane_eco,cell_area_um2,4527.06
pse_lane_eco,core_area_um2,8246.59
pse_lane_eco,die_area_um2,12784.5
pse_lane_eco,excepted_endpoints,0
pse_lane_eco,exceptions,4
pse_lane_eco,hold_slack_ns,0.000913
pse_lane_eco,period_ns,1
pse_lane_eco,power_mw,33.6095
pse_lane_eco,setup_slack_ns,0.014296
pse_lane_eco,synth_cells,21843
pse_lane_eco,timed_endpoints,30830
pse_lane_eco,wire_length_um,183764
pse_top,bench_page_cycles,142.6
pse_top,cell_area_um2,4148.05
pse_top,core_area_um2,59910.5
pse_top,die_area_um2,119230
pse_top,excepted_endpoints,2304
pse_top,exceptions,8
pse_top,hold_slack_ns,0.002181
pse_top,max_delays_ns,8
pse_top,period_ns,1
pse_top,power_mw,197.377
pse_top,setup_slack_ns,0.06796
pse_top,synth_cells,21181
pse_top,timed_endpoints,31504
pse_top,wire_length_um,398110
pse_top_eco,bench_page_cycles,142.6
pse_top_eco,cell_area_um2,4210.16
pse_top_eco,core_area_um2,59910.5
pse_top_eco,die_area_um2,119230
pse_top_eco,excepted_endpoints,2306
pse_top_eco,exceptions,8
pse_top_eco,hold_slack_ns,0.002023
pse_top_eco,max_delays_ns,8
pse_top_eco,period_ns,1
pse_top_eco,power_mw,197.496
pse_top_eco,setup_slack_ns,0.070736
pse_top_eco,synth_cells,21511
pse_top_eco,timed_endpoints,31505
pse_top_eco,wire_length_um,401341
