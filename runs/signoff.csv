name,figure,value
str,bench_pass_cycles,27344
str,cell_area_um2,1.09133e+06
str,core_area_um2,5.48268e+06
str,die_area_um2,5.54879e+06
str,excepted_endpoints,14
str,exceptions,9
str,hold_slack_ns,-0.031283
str,max_delays_ns,8.333
str,period_ns,8.333
str,power_mw,72.039
str,setup_slack_ns,0.160468
str,synth_cells,62875
str,timed_endpoints,39415
str,wire_length_um,4.42803e+06
