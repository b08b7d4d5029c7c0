name,figure,value
lpc,bench_line_cycles,1044
lpc,cell_area_um2,576578
lpc,core_area_um2,6.0583e+06
lpc,die_area_um2,6.11534e+06
lpc,excepted_endpoints,1653
lpc,exceptions,31
lpc,hold_slack_ns,0.085139
lpc,max_delays_ns,82.272
lpc,period_ns,12.121
lpc,power_mw,122.974
lpc,setup_slack_ns,1.90003
lpc,synth_cells,39418
lpc,timed_endpoints,35155
lpc,wire_length_um,3.11187e+06
lpc100,bench_line_cycles,1044
lpc100,cell_area_um2,587443
lpc100,core_area_um2,6.0583e+06
lpc100,die_area_um2,6.11534e+06
lpc100,excepted_endpoints,1653
lpc100,exceptions,31
lpc100,hold_slack_ns,0.090841
lpc100,max_delays_ns,70.151
lpc100,period_ns,10
lpc100,power_mw,134.143
lpc100,setup_slack_ns,0.874127
lpc100,synth_cells,41934
lpc100,timed_endpoints,35155
lpc100,wire_length_um,3.19691e+06
lpc100_eco1,bench_line_cycles,1044
lpc100_eco1,cell_area_um2,577131
lpc100_eco1,cells_changed,74
lpc100_eco1,core_area_um2,6.0583e+06
lpc100_eco1,die_area_um2,6.11534e+06
lpc100_eco1,excepted_endpoints,2410
lpc100_eco1,exceptions,31
lpc100_eco1,hold_slack_ns,0.087499
lpc100_eco1,max_delays_ns,70.151
lpc100_eco1,period_ns,10
lpc100_eco1,power_mw,133.184
lpc100_eco1,setup_slack_ns,1.07447
lpc100_eco1,synth_cells,41097
lpc100_eco1,timed_endpoints,34764
lpc100_eco1,wire_length_um,3.1684e+06
lpc5,bench_line_cycles,1045
lpc5,cell_area_um2,655794
lpc5,core_area_um2,7.21673e+06
lpc5,die_area_um2,7.27776e+06
lpc5,excepted_endpoints,1653
lpc5,exceptions,31
lpc5,hold_slack_ns,0.057295
lpc5,max_delays_ns,82.272
lpc5,period_ns,12.121
lpc5,power_mw,144.873
lpc5,setup_slack_ns,1.4561
lpc5,synth_cells,42352
lpc5,timed_endpoints,36775
lpc5,wire_length_um,3.543e+06
lpc5_eco1,bench_line_cycles,1045
lpc5_eco1,cell_area_um2,657972
lpc5_eco1,core_area_um2,7.21673e+06
lpc5_eco1,die_area_um2,7.27776e+06
lpc5_eco1,excepted_endpoints,2408
lpc5_eco1,exceptions,31
lpc5_eco1,hold_slack_ns,0.074087
lpc5_eco1,max_delays_ns,82.272
lpc5_eco1,period_ns,12.121
lpc5_eco1,power_mw,145.964
lpc5_eco1,setup_slack_ns,1.39874
lpc5_eco1,synth_cells,42152
lpc5_eco1,timed_endpoints,36383
lpc5_eco1,wire_length_um,3.62454e+06
