name,figure,value
lde,bench_front_pixels_per_kclk,4000
lde,bench_latency_clocks,20
lde,cell_area_um2,1.89083e+06
lde,core_area_um2,5.68887e+06
lde,die_area_um2,5.79538e+06
lde,die_aspect,1.5
lde,excepted_endpoints,4072
lde,exceptions,22
lde,hold_slack_ns,0.04359
lde,max_delays_ns,7.8
lde,period_ns,7.8125
lde,power_mw,120.051
lde,setup_slack_ns,0.191195
lde,synth_cells,101213
lde,timed_endpoints,67743
lde,wire_length_um,6.84988e+06
lde-eco,bench_front_pixels_per_kclk,4000
lde-eco,bench_latency_clocks,20
lde-eco,cell_area_um2,1.89083e+06
lde-eco,core_area_um2,5.68887e+06
lde-eco,die_area_um2,5.79538e+06
lde-eco,die_aspect,1.5
lde-eco,eco_cells_added_or_moved,0
lde-eco,eco_cells_removed,0
lde-eco,eco_cells_resized,0
lde-eco,eco_nets_rerouted,667
lde-eco,excepted_endpoints,4120
lde-eco,exceptions,22
lde-eco,hold_slack_ns,0.042455
lde-eco,max_delays_ns,7.8
lde-eco,period_ns,7.8125
lde-eco,power_mw,120.075
lde-eco,setup_slack_ns,0.191195
lde-eco,synth_cells,110117
lde-eco,timed_endpoints,67817
lde-eco,wire_length_um,6.89926e+06
