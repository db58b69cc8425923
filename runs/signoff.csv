name,figure,value
d2d,bench_mpixels_per_s,640
d2d,cell_area_um2,2.70611e+06
d2d,core_area_um2,4.68308e+06
d2d,die_area_um2,4.81306e+06
d2d,excepted_endpoints,3605
d2d,exceptions,9
d2d,hold_slack_ns,0.050898
d2d,max_delays_ns,26
d2d,period_ns,6.25
d2d,power_mw,251.2
d2d,setup_slack_ns,0.070641
d2d,synth_cells,133599
d2d,timed_endpoints,94043
d2d,wire_length_um,8.81422e+06
