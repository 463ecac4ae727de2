name,figure,value
slc_data,bench_cycles,6255
slc_data,bench_merges_per_kcycle_x10,626
slc_data,bench_reads_per_kcycle_x10,1258
slc_data,bench_wakes_per_kcycle_x10,7498
slc_data,bench_workload_window_cycles,6000
slc_data,cell_area_um2,6016.38
slc_data,core_area_um2,24741.8
slc_data,die_area_um2,25436.2
slc_data,excepted_endpoints,0
slc_data,exceptions,2
slc_data,hold_slack_ns,0.010864
slc_data,period_ns,0.689
slc_data,power_mw,73.3194
slc_data,setup_slack_ns,0.010151
slc_data,synth_cells,26447
slc_data,timed_endpoints,37184
slc_data,wire_length_um,460398
slc_data_eco,bench_cycles,6255
slc_data_eco,bench_merges_per_kcycle_x10,626
slc_data_eco,bench_reads_per_kcycle_x10,1258
slc_data_eco,bench_wakes_per_kcycle_x10,7498
slc_data_eco,bench_workload_window_cycles,6000
slc_data_eco,cell_area_um2,6020.36
slc_data_eco,core_area_um2,24741.8
slc_data_eco,die_area_um2,25436.2
slc_data_eco,eco_cells,36
slc_data_eco,excepted_endpoints,0
slc_data_eco,exceptions,2
slc_data_eco,hold_slack_ns,0.010863
slc_data_eco,period_ns,0.689
slc_data_eco,power_mw,73.3288
slc_data_eco,setup_slack_ns,0.010639
slc_data_eco,synth_cells,26438
slc_data_eco,timed_endpoints,37184
slc_data_eco,wire_length_um,460971
slc_tag,bench_beats_per_kcycle,1000
slc_tag,bench_cycles,8271
slc_tag,bench_lookups_per_kcycle,1000
slc_tag,bench_read_hit_latency_max,11
slc_tag,bench_read_hit_latency_mean_x10,110
slc_tag,bench_read_hit_latency_min,11
slc_tag,bench_read_hit_latency_quiet,8
slc_tag,bench_ret_req_bits_free,73656
slc_tag,bench_ret_req_bits_high,151539
slc_tag,bench_ret_req_bits_low,1008
slc_tag,bench_ret_req_bits_unheld,29077
slc_tag,bench_ret_req_held_buffer_lines,12
slc_tag,bench_ret_req_held_groups,16
slc_tag,bench_retention_light_asleep_pct,99
slc_tag,bench_second_miss_own_rr_first_fill_first_fill_requests_while_first_outstanding,0
slc_tag,bench_second_miss_own_rr_later_fills_first_fill_requests_while_first_outstanding,0
slc_tag,bench_second_miss_own_wr_first_fill_first_fill_requests_while_first_outstanding,0
slc_tag,bench_second_miss_own_wr_later_fills_first_fill_requests_while_first_outstanding,0
slc_tag,bench_second_miss_own_ww_first_fill_first_fill_requests_while_first_outstanding,0
slc_tag,bench_second_miss_own_ww_later_fills_first_fill_requests_while_first_outstanding,0
slc_tag,bench_second_miss_wr_read_first_fill_first_fill_requests_while_first_outstanding,0
slc_tag,bench_second_miss_wr_read_later_fills_first_fill_requests_while_first_outstanding,0
slc_tag,bench_second_miss_wr_reference_fill_requests_while_first_outstanding,0
slc_tag,bench_second_miss_wr_write_first_fill_first_fill_requests_while_first_outstanding,0
slc_tag,bench_second_miss_wr_write_later_fills_first_fill_requests_while_first_outstanding,0
slc_tag,bench_second_miss_ww_read_first_fill_first_fill_requests_while_first_outstanding,0
slc_tag,bench_second_miss_ww_read_later_fills_first_fill_requests_while_first_outstanding,0
slc_tag,bench_second_miss_ww_reference_fill_requests_while_first_outstanding,0
slc_tag,bench_second_miss_ww_write_first_fill_first_fill_requests_while_first_outstanding,0
slc_tag,bench_second_miss_ww_write_later_fills_first_fill_requests_while_first_outstanding,0
slc_tag,bench_workload_window_cycles,4000
slc_tag,cell_area_um2,5264.31
slc_tag,core_area_um2,12633.3
slc_tag,die_area_um2,13124.2
slc_tag,excepted_endpoints,0
slc_tag,exceptions,2
slc_tag,hold_slack_ns,0.009484
slc_tag,period_ns,0.689
slc_tag,power_mw,57.5326
slc_tag,setup_slack_ns,0.007841
slc_tag,synth_cells,27348
slc_tag,timed_endpoints,33152
slc_tag,wire_length_um,258565
slc_top,bench_beats_per_kcycle,1000
slc_top,bench_cycles,8271
slc_top,bench_lookups_per_kcycle,1000
slc_top,bench_read_hit_latency_max,11
slc_top,bench_read_hit_latency_mean_x10,110
slc_top,bench_read_hit_latency_min,11
slc_top,bench_read_hit_latency_quiet,8
slc_top,bench_ret_req_bits_free,73656
slc_top,bench_ret_req_bits_high,151539
slc_top,bench_ret_req_bits_low,1008
slc_top,bench_ret_req_bits_unheld,29077
slc_top,bench_ret_req_held_buffer_lines,12
slc_top,bench_ret_req_held_groups,16
slc_top,bench_retention_light_asleep_pct,99
slc_top,bench_second_miss_own_rr_first_fill_first_fill_requests_while_first_outstanding,0
slc_top,bench_second_miss_own_rr_later_fills_first_fill_requests_while_first_outstanding,0
slc_top,bench_second_miss_own_wr_first_fill_first_fill_requests_while_first_outstanding,0
slc_top,bench_second_miss_own_wr_later_fills_first_fill_requests_while_first_outstanding,0
slc_top,bench_second_miss_own_ww_first_fill_first_fill_requests_while_first_outstanding,0
slc_top,bench_second_miss_own_ww_later_fills_first_fill_requests_while_first_outstanding,0
slc_top,bench_second_miss_wr_read_first_fill_first_fill_requests_while_first_outstanding,0
slc_top,bench_second_miss_wr_read_later_fills_first_fill_requests_while_first_outstanding,0
slc_top,bench_second_miss_wr_reference_fill_requests_while_first_outstanding,0
slc_top,bench_second_miss_wr_write_first_fill_first_fill_requests_while_first_outstanding,0
slc_top,bench_second_miss_wr_write_later_fills_first_fill_requests_while_first_outstanding,0
slc_top,bench_second_miss_ww_read_first_fill_first_fill_requests_while_first_outstanding,0
slc_top,bench_second_miss_ww_read_later_fills_first_fill_requests_while_first_outstanding,0
slc_top,bench_second_miss_ww_reference_fill_requests_while_first_outstanding,0
slc_top,bench_second_miss_ww_write_first_fill_first_fill_requests_while_first_outstanding,0
slc_top,bench_second_miss_ww_write_later_fills_first_fill_requests_while_first_outstanding,0
slc_top,bench_workload_window_cycles,4000
slc_top,cell_area_um2,8203.44
slc_top,core_area_um2,178155
slc_top,die_area_um2,180013
slc_top,excepted_endpoints,556
slc_top,exceptions,11
slc_top,hold_slack_ns,0.006033
slc_top,max_delays_ns,13.189
slc_top,period_ns,0.689
slc_top,power_mw,370.443
slc_top,setup_slack_ns,0.004427
slc_top,synth_cells,23795
slc_top,timed_endpoints,56640
slc_top,wire_length_um,995342
slc_top_eco,bench_beats_per_kcycle,1000
slc_top_eco,bench_cycles,8271
slc_top_eco,bench_lookups_per_kcycle,1000
slc_top_eco,bench_read_hit_latency_max,11
slc_top_eco,bench_read_hit_latency_mean_x10,110
slc_top_eco,bench_read_hit_latency_min,11
slc_top_eco,bench_read_hit_latency_quiet,8
slc_top_eco,bench_ret_req_bits_free,37000
slc_top_eco,bench_ret_req_bits_held,65733
slc_top_eco,bench_ret_req_bits_high,151539
slc_top_eco,bench_ret_req_bits_low,1008
slc_top_eco,bench_ret_req_held_buffer_lines,12
slc_top_eco,bench_ret_req_held_groups,16
slc_top_eco,bench_retention_light_asleep_pct,99
slc_top_eco,bench_second_miss_own_rr_first_fill_first_fill_requests_while_first_outstanding,0
slc_top_eco,bench_second_miss_own_rr_later_fills_first_fill_requests_while_first_outstanding,0
slc_top_eco,bench_second_miss_own_wr_first_fill_first_fill_requests_while_first_outstanding,0
slc_top_eco,bench_second_miss_own_wr_later_fills_first_fill_requests_while_first_outstanding,0
slc_top_eco,bench_second_miss_own_ww_first_fill_first_fill_requests_while_first_outstanding,0
slc_top_eco,bench_second_miss_own_ww_later_fills_first_fill_requests_while_first_outstanding,0
slc_top_eco,bench_second_miss_wr_read_first_fill_first_fill_requests_while_first_outstanding,0
slc_top_eco,bench_second_miss_wr_read_later_fills_first_fill_requests_while_first_outstanding,0
slc_top_eco,bench_second_miss_wr_reference_fill_requests_while_first_outstanding,0
slc_top_eco,bench_second_miss_wr_write_first_fill_first_fill_requests_while_first_outstanding,0
slc_top_eco,bench_second_miss_wr_write_later_fills_first_fill_requests_while_first_outstanding,0
slc_top_eco,bench_second_miss_ww_read_first_fill_first_fill_requests_while_first_outstanding,0
slc_top_eco,bench_second_miss_ww_read_later_fills_first_fill_requests_while_first_outstanding,0
slc_top_eco,bench_second_miss_ww_reference_fill_requests_while_first_outstanding,0
slc_top_eco,bench_second_miss_ww_write_first_fill_first_fill_requests_while_first_outstanding,0
slc_top_eco,bench_second_miss_ww_write_later_fills_first_fill_requests_while_first_outstanding,0
slc_top_eco,bench_workload_window_cycles,4000
slc_top_eco,cell_area_um2,8203.44
slc_top_eco,core_area_um2,178155
slc_top_eco,die_area_um2,180013
slc_top_eco,excepted_endpoints,556
slc_top_eco,exceptions,11
slc_top_eco,hold_slack_ns,0.006033
slc_top_eco,max_delays_ns,13.189
slc_top_eco,period_ns,0.689
slc_top_eco,power_mw,370.481
slc_top_eco,setup_slack_ns,0.004427
slc_top_eco,synth_cells,23795
slc_top_eco,timed_endpoints,56640
slc_top_eco,wire_length_um,995342
