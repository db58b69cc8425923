name,figure,value
d2d,bench_mpixels_per_s,640
d2d,cell_area_um2,2.68973e+06
d2d,core_area_um2,4.68308e+06
d2d,die_area_um2,4.81306e+06
d2d,hold_slack_ns,0.023581
d2d,period_ns,6.25
d2d,power_mw,279.769
d2d,setup_slack_ns,0.012522
d2d,synth_cells,131132
d2d,wire_length_um,9.37433e+06
