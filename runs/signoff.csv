name,figure,value
mee_engine,bench_throughput_gbps,112.09
mee_engine,cell_area_um2,8879.41
mee_engine,core_area_um2,224018
mee_engine,die_area_um2,224322
mee_engine,excepted_endpoints,0
mee_engine,exceptions,2
mee_engine,hold_slack_ns,0.00287
mee_engine,period_ns,0.909
mee_engine,power_mw,234.991
mee_engine,setup_slack_ns,0.005448
mee_engine,synth_cells,33794
mee_engine,timed_endpoints,42034
mee_engine,wire_length_um,1.24667e+06
mee_lane,bench_throughput_gbps,112.09
mee_lane,cell_area_um2,5106.4
mee_lane,core_area_um2,15180.9
mee_lane,die_area_um2,15729.5
mee_lane,excepted_endpoints,0
mee_lane,exceptions,2
mee_lane,hold_slack_ns,0.014817
mee_lane,period_ns,0.909
mee_lane,power_mw,27.8956
mee_lane,setup_slack_ns,0.040441
mee_lane,synth_cells,33648
mee_lane,timed_endpoints,19594
mee_lane,wire_length_um,256244
