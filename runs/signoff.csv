name,figure,value
peu,bench_bist_cycles,2620
peu,bench_tile_cycles,32768
peu,cell_area_um2,7601.87
peu,core_area_um2,205295
peu,die_area_um2,205856
peu,excepted_endpoints,1144
peu,exceptions,11
peu,hold_slack_ns,0.004867
peu,max_delays_ns,10.9434
peu,period_ns,0.9434
peu,power_mw,216.18
peu,setup_slack_ns,0.010115
peu,synth_cells,27375
peu,timed_endpoints,89251
peu,wire_length_um,736170
peu_slice,bench_bist_cycles,2620
peu_slice,bench_tile_cycles,32768
peu_slice,cell_area_um2,4368.1
peu_slice,core_area_um2,18935.3
peu_slice,die_area_um2,19240.1
peu_slice,excepted_endpoints,0
peu_slice,exceptions,4
peu_slice,hold_slack_ns,0.011331
peu_slice,period_ns,0.9434
peu_slice,power_mw,25.5351
peu_slice,setup_slack_ns,0.063595
peu_slice,synth_cells,22582
peu_slice,timed_endpoints,53377
peu_slice,wire_length_um,157241
