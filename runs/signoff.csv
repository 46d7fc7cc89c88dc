name,figure,value
lde,bench_front_pixels_per_kclk,4000
lde,bench_latency_clocks,20
lde,cell_area_um2,1.874e+06
lde,core_area_um2,5.68887e+06
lde,die_area_um2,5.79538e+06
lde,die_aspect,1.5
lde,excepted_endpoints,4072
lde,exceptions,22
lde,hold_slack_ns,0.069964
lde,max_delays_ns,7.8
lde,period_ns,7.8125
lde,power_mw,117.197
lde,setup_slack_ns,0.094686
lde,synth_cells,101213
lde,timed_endpoints,67593
lde,wire_length_um,6.82507e+06
