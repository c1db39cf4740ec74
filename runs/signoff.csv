name,figure,value
sts_che,bench_segment_update_cycles,109
sts_che,cell_area_um2,644589
sts_che,core_area_um2,2.55404e+06
sts_che,die_area_um2,2.62294e+06
sts_che,excepted_endpoints,1434
sts_che,exceptions,28
sts_che,hold_slack_ns,0.044272
sts_che,max_delays_ns,54.053
sts_che,period_ns,8.012
sts_che,power_mw,32.2656
sts_che,setup_slack_ns,0.79803
sts_che,synth_cells,27938
sts_che,timed_endpoints,25806
sts_che,wire_length_um,2.81428e+06
sts_che_eco1,bench_segment_update_cycles,109
sts_che_eco1,cell_area_um2,645834
sts_che_eco1,core_area_um2,2.55404e+06
sts_che_eco1,die_area_um2,2.62294e+06
sts_che_eco1,excepted_endpoints,1436
sts_che_eco1,exceptions,28
sts_che_eco1,hold_slack_ns,0.044266
sts_che_eco1,max_delays_ns,54.053
sts_che_eco1,period_ns,8.012
sts_che_eco1,power_mw,32.3082
sts_che_eco1,setup_slack_ns,0.737324
sts_che_eco1,synth_cells,27910
sts_che_eco1,timed_endpoints,25820
sts_che_eco1,wire_length_um,2.82004e+06
sts_che_lp,bench_segment_update_cycles,109
sts_che_lp,cell_area_um2,641810
sts_che_lp,core_area_um2,2.55404e+06
sts_che_lp,die_area_um2,2.62294e+06
sts_che_lp,excepted_endpoints,1458
sts_che_lp,exceptions,28
sts_che_lp,hold_slack_ns,0.058279
sts_che_lp,max_delays_ns,54.053
sts_che_lp,period_ns,8.012
sts_che_lp,power_mw,26.3007
sts_che_lp,setup_slack_ns,0.435446
sts_che_lp,synth_cells,27464
sts_che_lp,timed_endpoints,25908
sts_che_lp,wire_length_um,2.8566e+06
sts_che_row,cell_area_um2,0
sts_che_row,core_area_um2,1.04917e+07
sts_che_row,die_area_um2,1.04917e+07
sts_che_row,excepted_endpoints,32
sts_che_row,exceptions,12
sts_che_row,hold_slack_ns,-1.57968
sts_che_row,max_delays_ns,54.053
sts_che_row,period_ns,8.012
sts_che_row,power_mw,129.063
sts_che_row,setup_slack_ns,-0.520072
sts_che_row,synth_cells,0
sts_che_row,timed_endpoints,3112
sts_che_row,wire_length_um,826.08
sts_che_row_eco1,cell_area_um2,0
sts_che_row_eco1,core_area_um2,1.04917e+07
sts_che_row_eco1,die_area_um2,1.04917e+07
sts_che_row_eco1,excepted_endpoints,32
sts_che_row_eco1,exceptions,12
sts_che_row_eco1,hold_slack_ns,-1.58065
sts_che_row_eco1,max_delays_ns,54.053
sts_che_row_eco1,period_ns,8.012
sts_che_row_eco1,power_mw,129.233
sts_che_row_eco1,setup_slack_ns,-0.520349
sts_che_row_eco1,synth_cells,0
sts_che_row_eco1,timed_endpoints,3112
sts_che_row_eco1,wire_length_um,826.08
sts_che_row_lp,cell_area_um2,0
sts_che_row_lp,core_area_um2,1.04917e+07
sts_che_row_lp,die_area_um2,1.04917e+07
sts_che_row_lp,excepted_endpoints,32
sts_che_row_lp,exceptions,12
sts_che_row_lp,hold_slack_ns,-1.22231
sts_che_row_lp,max_delays_ns,54.053
sts_che_row_lp,period_ns,8.012
sts_che_row_lp,power_mw,105.145
sts_che_row_lp,setup_slack_ns,-0.018272
sts_che_row_lp,synth_cells,0
sts_che_row_lp,timed_endpoints,3112
sts_che_row_lp,wire_length_um,826.08
