name,figure,value
yalu_seg,bench_line_cycles,576
yalu_seg,cell_area_um2,981788
yalu_seg,core_area_um2,2.8098e+06
yalu_seg,die_area_um2,2.88504e+06
yalu_seg,excepted_endpoints,9352
yalu_seg,exceptions,22
yalu_seg,hold_slack_ns,0.020686
yalu_seg,max_delays_ns,68.7
yalu_seg,period_ns,8.7
yalu_seg,power_mw,35.9305
yalu_seg,setup_slack_ns,0.050502
yalu_seg,synth_cells,47979
yalu_seg,timed_endpoints,37975
yalu_seg,wire_length_um,3.9244e+06
