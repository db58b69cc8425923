name,figure,value
d2d,bench_mpixels_per_s,640
d2d,cell_area_um2,2.66551e+06
d2d,core_area_um2,4.68308e+06
d2d,die_area_um2,4.81306e+06
d2d,excepted_endpoints,3591
d2d,exceptions,9
d2d,hold_slack_ns,0.073534
d2d,max_delays_ns,26
d2d,period_ns,6.25
d2d,power_mw,246.123
d2d,setup_slack_ns,0.075232
d2d,synth_cells,133085
d2d,timed_endpoints,92206
d2d,wire_length_um,8.80197e+06
