name,figure,value
yalu_seg,bench_line_cycles,576
yalu_seg,cell_area_um2,954532
yalu_seg,core_area_um2,2.8098e+06
yalu_seg,die_area_um2,2.88504e+06
yalu_seg,excepted_endpoints,9332
yalu_seg,exceptions,22
yalu_seg,hold_slack_ns,0.052303
yalu_seg,max_delays_ns,68.7
yalu_seg,period_ns,8.7
yalu_seg,power_mw,37.5435
yalu_seg,setup_slack_ns,0.156158
yalu_seg,synth_cells,45146
yalu_seg,timed_endpoints,38002
yalu_seg,wire_length_um,3.72993e+06
