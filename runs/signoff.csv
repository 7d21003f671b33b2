name,figure,value
cgs_bank,bench_allowance_probe_latency_min,16
cgs_bank,bench_cycles,8788
cgs_bank,bench_empty_picks,0
cgs_bank,bench_events_per_kcycle,7994
cgs_bank,bench_grant_latency_bank0,14
cgs_bank,bench_grant_latency_bank1,14
cgs_bank,bench_grant_latency_bank2,14
cgs_bank,bench_grant_latency_bank3,14
cgs_bank,bench_grant_latency_bank4,14
cgs_bank,bench_grant_latency_bank5,14
cgs_bank,bench_grant_latency_bank6,14
cgs_bank,bench_grant_latency_bank7,14
cgs_bank,bench_grants_per_kcycle,5996
cgs_bank,bench_held_grant_reclaim_cycles,262
cgs_bank,bench_held_output_input_gap_max,1
cgs_bank,bench_idle_port_latency_burst,14
cgs_bank,bench_idle_port_latency_incast,14
cgs_bank,bench_idle_port_latency_under_load,10
cgs_bank,bench_lane_burst_grants_per_kcycle,968
cgs_bank,bench_lost_credit_return_cycles,850
cgs_bank,bench_lost_event_follow_cycles,10
cgs_bank,bench_merge_window_first_grants,80
cgs_bank,bench_merge_window_first_picked_cycle,8
cgs_bank,bench_merge_window_picked_gap_max,9
cgs_bank,bench_merge_window_picked_grants,10
cgs_bank,bench_no_room_input_gap_max,1
cgs_bank,bench_paced_output_events_per_kcycle,843
cgs_bank,bench_queue_window_first_grants,81
cgs_bank,bench_queue_window_first_picked_cycle,10
cgs_bank,bench_queue_window_picked_gap_max,9
cgs_bank,bench_queue_window_picked_grants,9
cgs_bank,bench_stalled_output_passed_max,8
cgs_bank,bench_stalled_output_picked_grants,64
cgs_bank,bench_starve_input_events_per_kcycle,849
cgs_bank,bench_starved_slot_wait_cycles,105
cgs_bank,bench_stream_events_per_kcycle,970
cgs_bank,bench_stream_grants,150
cgs_bank,bench_stream_picked_grants,29
cgs_bank,bench_workload_end_ns,8038
cgs_bank,bench_workload_start_ns,422
cgs_bank,cell_area_um2,6461.51
cgs_bank,core_area_um2,14575.3
cgs_bank,die_area_um2,14575.3
cgs_bank,excepted_endpoints,0
cgs_bank,exceptions,2
cgs_bank,hold_slack_ns,0.009787
cgs_bank,period_ns,0.952
cgs_bank,power_mw,136.353
cgs_bank,setup_slack_ns,0.017581
cgs_bank,synth_cells,40897
cgs_bank,timed_endpoints,27568
cgs_bank,wire_length_um,375410
cgs_top,bench_allowance_probe_latency_min,16
cgs_top,bench_cycles,8788
cgs_top,bench_empty_picks,0
cgs_top,bench_events_per_kcycle,7994
cgs_top,bench_grant_latency_bank0,14
cgs_top,bench_grant_latency_bank1,14
cgs_top,bench_grant_latency_bank2,14
cgs_top,bench_grant_latency_bank3,14
cgs_top,bench_grant_latency_bank4,14
cgs_top,bench_grant_latency_bank5,14
cgs_top,bench_grant_latency_bank6,14
cgs_top,bench_grant_latency_bank7,14
cgs_top,bench_grants_per_kcycle,5996
cgs_top,bench_held_grant_reclaim_cycles,262
cgs_top,bench_held_output_input_gap_max,1
cgs_top,bench_idle_port_latency_burst,14
cgs_top,bench_idle_port_latency_incast,14
cgs_top,bench_idle_port_latency_under_load,10
cgs_top,bench_lane_burst_grants_per_kcycle,968
cgs_top,bench_lost_credit_return_cycles,850
cgs_top,bench_lost_event_follow_cycles,10
cgs_top,bench_merge_window_first_grants,80
cgs_top,bench_merge_window_first_picked_cycle,8
cgs_top,bench_merge_window_picked_gap_max,9
cgs_top,bench_merge_window_picked_grants,10
cgs_top,bench_no_room_input_gap_max,1
cgs_top,bench_paced_output_events_per_kcycle,843
cgs_top,bench_queue_window_first_grants,81
cgs_top,bench_queue_window_first_picked_cycle,10
cgs_top,bench_queue_window_picked_gap_max,9
cgs_top,bench_queue_window_picked_grants,9
cgs_top,bench_stalled_output_passed_max,8
cgs_top,bench_stalled_output_picked_grants,64
cgs_top,bench_starve_input_events_per_kcycle,849
cgs_top,bench_starved_slot_wait_cycles,105
cgs_top,bench_stream_events_per_kcycle,970
cgs_top,bench_stream_grants,150
cgs_top,bench_stream_picked_grants,29
cgs_top,bench_workload_end_ns,8038
cgs_top,bench_workload_start_ns,422
cgs_top,cell_area_um2,3317.5
cgs_top,core_area_um2,168857
cgs_top,die_area_um2,168857
cgs_top,excepted_endpoints,24
cgs_top,exceptions,6
cgs_top,hold_slack_ns,0.027469
cgs_top,max_delays_ns,10.952
cgs_top,period_ns,0.952
cgs_top,power_mw,1101.26
cgs_top,setup_slack_ns,0.027088
cgs_top,synth_cells,12290
cgs_top,timed_endpoints,21892
cgs_top,wire_length_um,468362
cgs_top-eco,bench_cycles,2283
cgs_top-eco,bench_empty_picks,0
cgs_top-eco,bench_events_per_kcycle,7999
cgs_top-eco,bench_grant_latency_bank0,8
cgs_top-eco,bench_grant_latency_bank1,7
cgs_top-eco,bench_grant_latency_bank2,7
cgs_top-eco,bench_grant_latency_bank3,7
cgs_top-eco,bench_grant_latency_bank4,9
cgs_top-eco,bench_grant_latency_bank5,9
cgs_top-eco,bench_grant_latency_bank6,9
cgs_top-eco,bench_grant_latency_bank7,9
cgs_top-eco,bench_grants_per_kcycle,6004
cgs_top-eco,bench_held_grant_reclaim_cycles,262
cgs_top-eco,bench_idle_port_latency_under_load,19
cgs_top-eco,bench_lane_burst_grants_per_kcycle,968
cgs_top-eco,bench_lost_credit_return_cycles,848
cgs_top-eco,bench_starve_input_events_per_kcycle,851
cgs_top-eco,bench_starved_slot_wait_cycles,124
cgs_top-eco,bench_stream_events_per_kcycle,968
cgs_top-eco,bench_workload_end_ns,1850
cgs_top-eco,bench_workload_start_ns,422
cgs_top-eco,cell_area_um2,3906.38
cgs_top-eco,core_area_um2,168857
cgs_top-eco,die_area_um2,168857
cgs_top-eco,excepted_endpoints,24
cgs_top-eco,exceptions,6
cgs_top-eco,hold_slack_ns,0.022106
cgs_top-eco,max_delays_ns,10.952
cgs_top-eco,period_ns,0.952
cgs_top-eco,power_mw,1081.74
cgs_top-eco,setup_slack_ns,0.031217
cgs_top-eco,synth_cells,13312
cgs_top-eco,timed_endpoints,25964
cgs_top-eco,wire_length_um,478964
