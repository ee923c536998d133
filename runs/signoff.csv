name,figure,value
falconet_slice,bench_even_blocks_in_flight_slice,27
falconet_slice,bench_even_blocks_in_flight_top,48
falconet_slice,bench_hit_cycles_per_pixel,10.016
falconet_slice,bench_hit_pixels_per_cycle,0.7987
falconet_slice,bench_l2_share_slice0,0.4961
falconet_slice,bench_l2_tiles_per_cycle,0.1174
falconet_slice,bench_lane_occupancy_pct,93.86
falconet_slice,bench_pixels_per_cycle,0.7508
falconet_slice,bench_workload_end_ns,13073.3
falconet_slice,bench_workload_start_ns,5537.8
falconet_slice,cell_area_um2,11261.7
falconet_slice,core_area_um2,28074.9
falconet_slice,die_area_um2,28849
falconet_slice,excepted_endpoints,0
falconet_slice,exceptions,2
falconet_slice,hold_slack_ns,0.002783
falconet_slice,period_ns,0.943
falconet_slice,power_mw,39.226
falconet_slice,setup_slack_ns,0.005832
falconet_slice,synth_cells,69885
falconet_slice,timed_endpoints,54014
falconet_slice,wire_length_um,494116
falconet_tex,bench_even_blocks_in_flight_slice,27
falconet_tex,bench_even_blocks_in_flight_top,48
falconet_tex,bench_hit_cycles_per_pixel,10.016
falconet_tex,bench_hit_pixels_per_cycle,0.7987
falconet_tex,bench_l2_share_slice0,0.4961
falconet_tex,bench_l2_tiles_per_cycle,0.1174
falconet_tex,bench_lane_occupancy_pct,93.86
falconet_tex,bench_pixels_per_cycle,0.7508
falconet_tex,bench_workload_end_ns,13073.3
falconet_tex,bench_workload_start_ns,5537.8
falconet_tex,cell_area_um2,6808.79
falconet_tex,core_area_um2,395227
falconet_tex,die_area_um2,395696
falconet_tex,excepted_endpoints,516
falconet_tex,exceptions,16
falconet_tex,hold_slack_ns,-0.027301
falconet_tex,max_delays_ns,10.943
falconet_tex,multicycles,3
falconet_tex,period_ns,0.943
falconet_tex,power_mw,341.058
falconet_tex,setup_slack_ns,-0.003376
falconet_tex,synth_cells,29514
falconet_tex,timed_endpoints,40247
falconet_tex,wire_length_um,984779
