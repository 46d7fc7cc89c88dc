name,figure,value
lde,bench_front_pixels_per_kclk,4000
lde,bench_latency_clocks,20
lde,cell_area_um2,1.8648e+06
lde,core_area_um2,5.68887e+06
lde,die_area_um2,5.79538e+06
lde,die_aspect,1.5
lde,excepted_endpoints,4080
lde,exceptions,22
lde,hold_slack_ns,0.091028
lde,max_delays_ns,7.8
lde,period_ns,7.8125
lde,power_mw,103.459
lde,setup_slack_ns,0.08334
lde,synth_cells,94757
lde,timed_endpoints,68496
lde,wire_length_um,6.73975e+06
lde-eco,bench_front_pixels_per_kclk,4000
lde-eco,bench_latency_clocks,20
lde-eco,cell_area_um2,1.8648e+06
lde-eco,core_area_um2,5.68887e+06
lde-eco,die_area_um2,5.79538e+06
lde-eco,die_aspect,1.5
lde-eco,eco_cells_added_or_moved,0
lde-eco,eco_cells_removed,0
lde-eco,eco_cells_resized,0
lde-eco,eco_nets_rerouted,566
lde-eco,excepted_endpoints,4128
lde-eco,exceptions,22
lde-eco,hold_slack_ns,0.091027
lde-eco,max_delays_ns,7.8
lde-eco,period_ns,7.8125
lde-eco,power_mw,103.481
lde-eco,setup_slack_ns,0.083337
lde-eco,synth_cells,105857
lde-eco,timed_endpoints,68570
lde-eco,wire_length_um,6.79407e+06
