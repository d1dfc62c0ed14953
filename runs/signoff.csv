name,figure,value
iotlb-base,bench_accepted_per_cycle_in_ring_reset,2
iotlb-base,bench_clearing_inv_cycles,728
iotlb-base,bench_clearing_ready_low_max,7
iotlb-base,bench_core_wake_cycles,261
iotlb-base,bench_cycles,2764
iotlb-base,bench_dual_bank_per_cycle,2
iotlb-base,bench_fill_wait_max,4
iotlb-base,bench_hit_latency_max,5
iotlb-base,bench_hits_per_cycle_six_misses_port0,1
iotlb-base,bench_hits_per_cycle_six_misses_port1,1
iotlb-base,bench_inv_cycles_max,728
iotlb-base,bench_inv_cycles_min,728
iotlb-base,bench_inv_under_load_cycles,728
iotlb-base,bench_inv_under_load_cycles_bank1,728
iotlb-base,bench_other_port_per_cycle,1
iotlb-base,bench_range_write_ready_low_max,10
iotlb-base,bench_ready_low_free_max,0
iotlb-base,bench_response_words_port0,8
iotlb-base,bench_same_bank_per_cycle,1
iotlb-base,bench_same_bank_per_cycle_bank1,1
iotlb-base,bench_window_end_ns,2484.3
iotlb-base,bench_window_start_ns,666.298
iotlb-base,cell_area_um2,10240.3
iotlb-base,core_area_um2,42269.8
iotlb-base,die_area_um2,44116.2
iotlb-base,excepted_endpoints,2930
iotlb-base,exceptions,20
iotlb-base,hold_slack_ns,0.008488
iotlb-base,max_delays_ns,14.909
iotlb-base,period_ns,0.909
iotlb-base,power_mw,138.293
iotlb-base,setup_slack_ns,0.037704
iotlb-base,synth_cells,52061
iotlb-base,timed_endpoints,39232
iotlb-base,wire_length_um,734684
iotlb-eco,bench_accepted_per_cycle_in_ring_reset,2
iotlb-eco,bench_clearing_inv_cycles,728
iotlb-eco,bench_clearing_ready_low_max,7
iotlb-eco,bench_core_wake_cycles,261
iotlb-eco,bench_cycles,2764
iotlb-eco,bench_dual_bank_per_cycle,2
iotlb-eco,bench_fill_wait_max,4
iotlb-eco,bench_hit_latency_max,5
iotlb-eco,bench_hits_per_cycle_six_misses_port0,1
iotlb-eco,bench_hits_per_cycle_six_misses_port1,1
iotlb-eco,bench_inv_cycles_max,728
iotlb-eco,bench_inv_cycles_min,728
iotlb-eco,bench_inv_under_load_cycles,728
iotlb-eco,bench_inv_under_load_cycles_bank1,728
iotlb-eco,bench_other_port_per_cycle,1
iotlb-eco,bench_range_write_ready_low_max,10
iotlb-eco,bench_ready_low_free_max,0
iotlb-eco,bench_response_words_port0,8
iotlb-eco,bench_same_bank_per_cycle,1
iotlb-eco,bench_same_bank_per_cycle_bank1,1
iotlb-eco,bench_window_end_ns,2484.3
iotlb-eco,bench_window_start_ns,666.298
iotlb-eco,cell_area_um2,10255.9
iotlb-eco,core_area_um2,42269.8
iotlb-eco,die_area_um2,44116.2
iotlb-eco,eco_changed_share,0.00964972
iotlb-eco,excepted_endpoints,2930
iotlb-eco,exceptions,20
iotlb-eco,hold_slack_ns,0.008967
iotlb-eco,max_delays_ns,14.909
iotlb-eco,period_ns,0.909
iotlb-eco,power_mw,138.27
iotlb-eco,setup_slack_ns,0.030653
iotlb-eco,synth_cells,52061
iotlb-eco,timed_endpoints,39232
iotlb-eco,wire_length_um,727579
