name,figure,value
lpc,bench_line_cycles,1044
lpc,cell_area_um2,579399
lpc,core_area_um2,6.0583e+06
lpc,die_area_um2,6.11534e+06
lpc,excepted_endpoints,1641
lpc,exceptions,31
lpc,hold_slack_ns,0.086529
lpc,max_delays_ns,82.272
lpc,period_ns,12.121
lpc,power_mw,122.786
lpc,setup_slack_ns,1.91798
lpc,synth_cells,39518
lpc,timed_endpoints,34793
lpc,wire_length_um,3.18789e+06
lpc100,bench_line_cycles,1044
lpc100,cell_area_um2,571353
lpc100,core_area_um2,6.0583e+06
lpc100,die_area_um2,6.11534e+06
lpc100,excepted_endpoints,1641
lpc100,exceptions,31
lpc100,hold_slack_ns,0.093481
lpc100,max_delays_ns,70.151
lpc100,period_ns,10
lpc100,power_mw,132.479
lpc100,setup_slack_ns,0.929563
lpc100,synth_cells,40722
lpc100,timed_endpoints,34793
lpc100,wire_length_um,3.12302e+06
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
lpc5,cell_area_um2,657365
lpc5,core_area_um2,7.21673e+06
lpc5,die_area_um2,7.27776e+06
lpc5,excepted_endpoints,1645
lpc5,exceptions,31
lpc5,hold_slack_ns,0.100564
lpc5,max_delays_ns,82.272
lpc5,period_ns,12.121
lpc5,power_mw,145.942
lpc5,setup_slack_ns,1.19525
lpc5,synth_cells,42144
lpc5,timed_endpoints,36415
lpc5,wire_length_um,3.49647e+06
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
