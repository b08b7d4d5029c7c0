name,figure,value
lpc,bench_line_cycles,1044
lpc,cell_area_um2,576245
lpc,core_area_um2,6.0583e+06
lpc,die_area_um2,6.11534e+06
lpc,excepted_endpoints,2408
lpc,exceptions,31
lpc,hold_slack_ns,0.091673
lpc,max_delays_ns,82.272
lpc,period_ns,12.121
lpc,power_mw,121.32
lpc,setup_slack_ns,2.30108
lpc,synth_cells,38346
lpc,timed_endpoints,34741
lpc,wire_length_um,3.09305e+06
