name,figure,value
lpc,bench_line_cycles,1044
lpc,cell_area_um2,602124
lpc,core_area_um2,6.0583e+06
lpc,die_area_um2,6.11534e+06
lpc,excepted_endpoints,2260
lpc,exceptions,30
lpc,hold_slack_ns,0.086225
lpc,max_delays_ns,82.272
lpc,period_ns,12.121
lpc,power_mw,127.037
lpc,setup_slack_ns,1.94174
lpc,synth_cells,39710
lpc,timed_endpoints,34741
lpc,wire_length_um,3.13463e+06
lpc_eco1,bench_line_cycles,1044
lpc_eco1,cell_area_um2,602124
lpc_eco1,core_area_um2,6.0583e+06
lpc_eco1,die_area_um2,6.11534e+06
lpc_eco1,excepted_endpoints,2260
lpc_eco1,exceptions,30
lpc_eco1,hold_slack_ns,0.086225
lpc_eco1,max_delays_ns,82.272
lpc_eco1,period_ns,12.121
lpc_eco1,power_mw,127.037
lpc_eco1,setup_slack_ns,1.94174
lpc_eco1,synth_cells,39710
lpc_eco1,timed_endpoints,34741
lpc_eco1,wire_length_um,3.13463e+06
