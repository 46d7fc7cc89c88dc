name,figure,value
lde,bench_front_pixels_per_kclk,4000
lde,bench_latency_clocks,20
lde,cell_area_um2,1.8565e+06
lde,core_area_um2,5.68887e+06
lde,die_area_um2,5.79538e+06
lde,die_aspect,1.5
lde,excepted_endpoints,4084
lde,exceptions,22
lde,hold_slack_ns,0.060026
lde,max_delays_ns,7.8
lde,period_ns,7.8125
lde,power_mw,102.44
lde,setup_slack_ns,0.094828
lde,synth_cells,95326
lde,timed_endpoints,68521
lde,wire_length_um,6.67334e+06
lde-eco,bench_front_pixels_per_kclk,4000
lde-eco,bench_latency_clocks,20
lde-eco,cell_area_um2,1.8565e+06
lde-eco,core_area_um2,5.68887e+06
lde-eco,die_area_um2,5.79538e+06
lde-eco,die_aspect,1.5
lde-eco,eco_cells_added_or_moved,0
lde-eco,eco_cells_removed,0
lde-eco,eco_cells_resized,0
lde-eco,eco_nets_rerouted,400
lde-eco,excepted_endpoints,4132
lde-eco,exceptions,22
lde-eco,hold_slack_ns,0.060056
lde-eco,max_delays_ns,7.8
lde-eco,period_ns,7.8125
lde-eco,power_mw,102.454
lde-eco,setup_slack_ns,0.095269
lde-eco,synth_cells,95451
lde-eco,timed_endpoints,68595
lde-eco,wire_length_um,6.70033e+06
