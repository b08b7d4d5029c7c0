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
