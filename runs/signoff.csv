name,figure,value
yalu_seg,bench_line_cycles,576
yalu_seg,cell_area_um2,1.00275e+06
yalu_seg,core_area_um2,2.8098e+06
yalu_seg,die_area_um2,2.88504e+06
yalu_seg,excepted_endpoints,9334
yalu_seg,exceptions,22
yalu_seg,hold_slack_ns,0.057428
yalu_seg,max_delays_ns,68.7
yalu_seg,period_ns,8.7
yalu_seg,power_mw,36.9595
yalu_seg,setup_slack_ns,0.199871
yalu_seg,synth_cells,47979
yalu_seg,timed_endpoints,37960
yalu_seg,wire_length_um,3.99697e+06
