name,figure,value
str,bench_pass_cycles,27344
str,cell_area_um2,1.13025e+06
str,core_area_um2,5.48268e+06
str,die_area_um2,5.54879e+06
str,excepted_endpoints,14
str,exceptions,9
str,hold_slack_ns,0.036765
str,max_delays_ns,8.333
str,period_ns,8.333
str,power_mw,74.0865
str,setup_slack_ns,0.103284
str,synth_cells,63684
str,timed_endpoints,39481
str,wire_length_um,4.45701e+06
str_eco,bench_pass_cycles,27344
str_eco,cell_area_um2,1.13027e+06
str_eco,core_area_um2,5.48268e+06
str_eco,die_area_um2,5.54879e+06
str_eco,excepted_endpoints,14
str_eco,exceptions,9
str_eco,hold_slack_ns,0.036765
str_eco,max_delays_ns,8.333
str_eco,period_ns,8.333
str_eco,power_mw,74.1347
str_eco,setup_slack_ns,0.12544
str_eco,synth_cells,63684
str_eco,timed_endpoints,39481
str_eco,wire_length_um,4.47006e+06
