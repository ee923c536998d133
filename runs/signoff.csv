name,figure,value
falconet_slice,bench_even_blocks_in_flight_slice,45
falconet_slice,bench_even_blocks_in_flight_top,75
falconet_slice,bench_hit_cycles_per_pixel,10.016
falconet_slice,bench_hit_pixels_per_cycle,0.7987
falconet_slice,bench_l2_beats_per_cycle,0.9947
falconet_slice,bench_l2_pacer_slots,961
falconet_slice,bench_l2_share_slice0,0.4961
falconet_slice,bench_l2_slot_cycles_after_grant,955
falconet_slice,bench_l2_slot_cycles_draining,0
falconet_slice,bench_l2_slot_cycles_no_tile_owed,0
falconet_slice,bench_l2_slot_cycles_port_full,0
falconet_slice,bench_l2_slot_cycles_slots_filling,0
falconet_slice,bench_l2_slot_cycles_tile_owed,160
falconet_slice,bench_l2_slots_lost_after_grant,0
falconet_slice,bench_l2_slots_lost_draining,0
falconet_slice,bench_l2_slots_lost_grant_at_cap,1
falconet_slice,bench_l2_slots_lost_no_tile_owed,0
falconet_slice,bench_l2_slots_lost_port_full,0
falconet_slice,bench_l2_slots_lost_slots_filling,0
falconet_slice,bench_l2_slots_lost_tile_owed,4
falconet_slice,bench_l2_slots_unused_pct,0.59
falconet_slice,bench_l2_tiles_per_cycle,0.1243
falconet_slice,bench_lane_occupancy_pct,97.5927
falconet_slice,bench_lane_operand_toggle,0.4598
falconet_slice,bench_pixels_per_cycle,0.7807
falconet_slice,bench_request_port_refused_pct,21.93
falconet_slice,bench_requests_in_flight_max,269
falconet_slice,bench_requests_in_flight_mean,267.38
falconet_slice,bench_slice0_l2_tiles_per_cycle,0.0156
falconet_slice,bench_slice1_l2_tiles_per_cycle,0.0154
falconet_slice,bench_slice2_l2_tiles_per_cycle,0.0154
falconet_slice,bench_slice3_l2_tiles_per_cycle,0.0155
falconet_slice,bench_slice4_l2_tiles_per_cycle,0.0156
falconet_slice,bench_slice5_l2_tiles_per_cycle,0.0156
falconet_slice,bench_slice6_l2_tiles_per_cycle,0.0157
falconet_slice,bench_slice7_l2_tiles_per_cycle,0.0155
falconet_slice,bench_sram_256x64_reads_per_cycle_est,0.0597
falconet_slice,bench_sram_256x64_write_toggle,0.4996
falconet_slice,bench_sram_256x64_writes_per_cycle,0.1243
falconet_slice,bench_sram_64x64_reads_per_cycle,0.0976
falconet_slice,bench_sram_64x64_writes_per_cycle_est,0.2389
falconet_slice,bench_toggle_filter_latents,0.4493
falconet_slice,bench_toggle_filter_weights,0.3718
falconet_slice,bench_toggle_layer1_inputs,0.4961
falconet_slice,bench_toggle_layer1_weights,0.4805
falconet_slice,bench_toggle_layer2_inputs,0.301
falconet_slice,bench_toggle_layer2_weights,0.4922
falconet_slice,bench_unattributed_l2_requests,5
falconet_slice,bench_workload_end_ns,12721.5
falconet_slice,bench_workload_start_ns,5474.6
falconet_slice,cell_area_um2,10723.7
falconet_slice,core_area_um2,28074.9
falconet_slice,die_area_um2,28849
falconet_slice,excepted_endpoints,0
falconet_slice,exceptions,2
falconet_slice,hold_slack_ns,0.000892
falconet_slice,period_ns,0.943
falconet_slice,power_mw,40.7536
falconet_slice,setup_slack_ns,0.007554
falconet_slice,synth_cells,69885
falconet_slice,timed_endpoints,54014
falconet_slice,wire_length_um,484264
falconet_tex,bench_even_blocks_in_flight_slice,45
falconet_tex,bench_even_blocks_in_flight_top,75
falconet_tex,bench_hit_cycles_per_pixel,10.016
falconet_tex,bench_hit_pixels_per_cycle,0.7987
falconet_tex,bench_l2_beats_per_cycle,0.9947
falconet_tex,bench_l2_pacer_slots,961
falconet_tex,bench_l2_share_slice0,0.4961
falconet_tex,bench_l2_slot_cycles_after_grant,955
falconet_tex,bench_l2_slot_cycles_draining,0
falconet_tex,bench_l2_slot_cycles_no_tile_owed,0
falconet_tex,bench_l2_slot_cycles_port_full,0
falconet_tex,bench_l2_slot_cycles_slots_filling,0
falconet_tex,bench_l2_slot_cycles_tile_owed,160
falconet_tex,bench_l2_slots_lost_after_grant,0
falconet_tex,bench_l2_slots_lost_draining,0
falconet_tex,bench_l2_slots_lost_grant_at_cap,1
falconet_tex,bench_l2_slots_lost_no_tile_owed,0
falconet_tex,bench_l2_slots_lost_port_full,0
falconet_tex,bench_l2_slots_lost_slots_filling,0
falconet_tex,bench_l2_slots_lost_tile_owed,4
falconet_tex,bench_l2_slots_unused_pct,0.59
falconet_tex,bench_l2_tiles_per_cycle,0.1243
falconet_tex,bench_lane_occupancy_pct,97.5927
falconet_tex,bench_lane_operand_toggle,0.4598
falconet_tex,bench_pixels_per_cycle,0.7807
falconet_tex,bench_request_port_refused_pct,21.93
falconet_tex,bench_requests_in_flight_max,269
falconet_tex,bench_requests_in_flight_mean,267.38
falconet_tex,bench_ring_write_reset_other,0
falconet_tex,bench_ring_write_reset_refused,63
falconet_tex,bench_ring_write_reset_refused_but_written,0
falconet_tex,bench_ring_write_reset_taken,5
falconet_tex,bench_ring_write_reset_taken_then_cleared,13
falconet_tex,bench_slice0_l2_tiles_per_cycle,0.0156
falconet_tex,bench_slice1_l2_tiles_per_cycle,0.0154
falconet_tex,bench_slice2_l2_tiles_per_cycle,0.0154
falconet_tex,bench_slice3_l2_tiles_per_cycle,0.0155
falconet_tex,bench_slice4_l2_tiles_per_cycle,0.0156
falconet_tex,bench_slice5_l2_tiles_per_cycle,0.0156
falconet_tex,bench_slice6_l2_tiles_per_cycle,0.0157
falconet_tex,bench_slice7_l2_tiles_per_cycle,0.0155
falconet_tex,bench_sram_256x64_reads_per_cycle_est,0.0597
falconet_tex,bench_sram_256x64_write_toggle,0.4996
falconet_tex,bench_sram_256x64_writes_per_cycle,0.1243
falconet_tex,bench_sram_64x64_reads_per_cycle,0.0976
falconet_tex,bench_sram_64x64_writes_per_cycle_est,0.2389
falconet_tex,bench_toggle_filter_latents,0.4493
falconet_tex,bench_toggle_filter_weights,0.3718
falconet_tex,bench_toggle_layer1_inputs,0.4961
falconet_tex,bench_toggle_layer1_weights,0.4805
falconet_tex,bench_toggle_layer2_inputs,0.301
falconet_tex,bench_toggle_layer2_weights,0.4922
falconet_tex,bench_unattributed_l2_requests,5
falconet_tex,bench_workload_end_ns,12721.5
falconet_tex,bench_workload_start_ns,5474.6
falconet_tex,cell_area_um2,6970.13
falconet_tex,core_area_um2,395227
falconet_tex,die_area_um2,395696
falconet_tex,excepted_endpoints,516
falconet_tex,exceptions,16
falconet_tex,hold_slack_ns,-0.003335
falconet_tex,max_delays_ns,10.943
falconet_tex,multicycles,3
falconet_tex,period_ns,0.943
falconet_tex,power_mw,361.973
falconet_tex,setup_slack_ns,0.005575
falconet_tex,synth_cells,31025
falconet_tex,timed_endpoints,42639
falconet_tex,wire_length_um,985152
