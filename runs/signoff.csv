name,figure,value
dtl_partition,bench_cycles,21839
dtl_partition,bench_idle_end_ns,15560.2
dtl_partition,bench_idle_start_ns,14132.2
dtl_partition,bench_lane_fill_pct,100
dtl_partition,bench_readout_end_ns,14098.6
dtl_partition,bench_readout_start_ns,5325
dtl_partition,cell_area_um2,14109.4
dtl_partition,core_area_um2,35914.9
dtl_partition,die_area_um2,36257
dtl_partition,excepted_endpoints,0
dtl_partition,exceptions,5
dtl_partition,hold_slack_ns,0.008517
dtl_partition,period_ns,0.714
dtl_partition,power_mw,86.8952
dtl_partition,setup_slack_ns,0.015241
dtl_partition,synth_cells,70855
dtl_partition,timed_endpoints,81239
dtl_partition,wire_length_um,462572
dtl_partition_eco_slew,bench_cycles,21839
dtl_partition_eco_slew,bench_idle_end_ns,15560.2
dtl_partition_eco_slew,bench_idle_start_ns,14132.2
dtl_partition_eco_slew,bench_lane_fill_pct,100
dtl_partition_eco_slew,bench_readout_end_ns,14098.6
dtl_partition_eco_slew,bench_readout_start_ns,5325
dtl_partition_eco_slew,cell_area_um2,14109.4
dtl_partition_eco_slew,core_area_um2,35914.9
dtl_partition_eco_slew,die_area_um2,36257
dtl_partition_eco_slew,excepted_endpoints,0
dtl_partition_eco_slew,exceptions,5
dtl_partition_eco_slew,hold_slack_ns,0.008517
dtl_partition_eco_slew,period_ns,0.714
dtl_partition_eco_slew,power_mw,86.8933
dtl_partition_eco_slew,setup_slack_ns,0.015241
dtl_partition_eco_slew,synth_cells,70855
dtl_partition_eco_slew,timed_endpoints,81239
dtl_partition_eco_slew,wire_length_um,462573
katherine_dtl,bench_cal_race_new,8
katherine_dtl,bench_cal_race_old,27
katherine_dtl,bench_cal_write_idle_cycles,8
katherine_dtl,bench_cal_write_read_cycles,7
katherine_dtl,bench_clamp_beats,4841
katherine_dtl,bench_cycles,13137
katherine_dtl,bench_faults_injected,53
katherine_dtl,bench_idle_end_ns,17438.4
katherine_dtl,bench_idle_start_ns,16438.8
katherine_dtl,bench_lane_fill_pct,94.291
katherine_dtl,bench_latency_max_cycles,55
katherine_dtl,bench_latency_min_cycles,51
katherine_dtl,bench_pop_latency_beats,1536
katherine_dtl,bench_pop_latency_max_cycles,44
katherine_dtl,bench_pop_latency_min_cycles,44
katherine_dtl,bench_readout_end_ns,16297.1
katherine_dtl,bench_readout_start_ns,8583.35
katherine_dtl,bench_workload_end_ns,16368.8
katherine_dtl,bench_workload_start_ns,6988.99
katherine_dtl,cell_area_um2,3275.7
katherine_dtl,core_area_um2,269992
katherine_dtl,die_area_um2,272387
katherine_dtl,excepted_endpoints,2056
katherine_dtl,exceptions,17
katherine_dtl,hold_slack_ns,0.011981
katherine_dtl,max_delays_ns,10.714
katherine_dtl,period_ns,0.714
katherine_dtl,power_mw,528.287
katherine_dtl,setup_slack_ns,0.024552
katherine_dtl,synth_cells,9135
katherine_dtl,timed_endpoints,28131
katherine_dtl,wire_length_um,215939
katherine_dtl_eco,bench_cal_race_new,8
katherine_dtl_eco,bench_cal_race_old,27
katherine_dtl_eco,bench_cal_write_idle_cycles,8
katherine_dtl_eco,bench_cal_write_read_cycles,7
katherine_dtl_eco,bench_clamp_beats,4841
katherine_dtl_eco,bench_cycles,13137
katherine_dtl_eco,bench_faults_injected,53
katherine_dtl_eco,bench_idle_end_ns,17438.4
katherine_dtl_eco,bench_idle_start_ns,16438.8
katherine_dtl_eco,bench_lane_fill_pct,94.291
katherine_dtl_eco,bench_latency_max_cycles,55
katherine_dtl_eco,bench_latency_min_cycles,51
katherine_dtl_eco,bench_mask_change_max_cycles,3
katherine_dtl_eco,bench_mask_change_min_cycles,3
katherine_dtl_eco,bench_mask_changes_seen,24
katherine_dtl_eco,bench_mask_framing_delay_cycles,134
katherine_dtl_eco,bench_mask_image_flags,4096
katherine_dtl_eco,bench_mask_images,4112
katherine_dtl_eco,bench_mask_ready_delay_cycles,294
katherine_dtl_eco,bench_pop_latency_beats,1536
katherine_dtl_eco,bench_pop_latency_max_cycles,44
katherine_dtl_eco,bench_pop_latency_min_cycles,44
katherine_dtl_eco,bench_readout_end_ns,16297.1
katherine_dtl_eco,bench_readout_start_ns,8583.35
katherine_dtl_eco,bench_workload_end_ns,16368.8
katherine_dtl_eco,bench_workload_start_ns,6988.99
katherine_dtl_eco,cell_area_um2,3239.59
katherine_dtl_eco,core_area_um2,269992
katherine_dtl_eco,die_area_um2,272387
katherine_dtl_eco,excepted_endpoints,2060
katherine_dtl_eco,exceptions,17
katherine_dtl_eco,hold_slack_ns,0.004528
katherine_dtl_eco,max_delays_ns,10.714
katherine_dtl_eco,period_ns,0.714
katherine_dtl_eco,power_mw,528.291
katherine_dtl_eco,setup_slack_ns,0.02232
katherine_dtl_eco,synth_cells,9165
katherine_dtl_eco,timed_endpoints,28226
katherine_dtl_eco,wire_length_um,217401
katherine_dtl_eco_header,bench_cal_race_new,8
katherine_dtl_eco_header,bench_cal_race_old,27
katherine_dtl_eco_header,bench_cal_write_idle_cycles,8
katherine_dtl_eco_header,bench_cal_write_read_cycles,7
katherine_dtl_eco_header,bench_clamp_beats,4841
katherine_dtl_eco_header,bench_cycles,13137
katherine_dtl_eco_header,bench_faults_injected,53
katherine_dtl_eco_header,bench_header_image_flags,14522
katherine_dtl_eco_header,bench_header_images,14522
katherine_dtl_eco_header,bench_idle_end_ns,17438.4
katherine_dtl_eco_header,bench_idle_start_ns,16438.8
katherine_dtl_eco_header,bench_lane_fill_pct,94.291
katherine_dtl_eco_header,bench_latency_max_cycles,55
katherine_dtl_eco_header,bench_latency_min_cycles,51
katherine_dtl_eco_header,bench_mask_change_max_cycles,3
katherine_dtl_eco_header,bench_mask_change_min_cycles,3
katherine_dtl_eco_header,bench_mask_changes_seen,25
katherine_dtl_eco_header,bench_mask_framing_delay_cycles,134
katherine_dtl_eco_header,bench_mask_image_flags,4112
katherine_dtl_eco_header,bench_mask_images,4112
katherine_dtl_eco_header,bench_mask_ready_delay_cycles,294
katherine_dtl_eco_header,bench_pop_latency_beats,1536
katherine_dtl_eco_header,bench_pop_latency_max_cycles,44
katherine_dtl_eco_header,bench_pop_latency_min_cycles,44
katherine_dtl_eco_header,bench_readout_end_ns,16297.1
katherine_dtl_eco_header,bench_readout_start_ns,8583.35
katherine_dtl_eco_header,bench_workload_end_ns,16368.8
katherine_dtl_eco_header,bench_workload_start_ns,6988.99
katherine_dtl_eco_header,cell_area_um2,3241.86
katherine_dtl_eco_header,core_area_um2,269992
katherine_dtl_eco_header,die_area_um2,272387
katherine_dtl_eco_header,excepted_endpoints,2060
katherine_dtl_eco_header,exceptions,17
katherine_dtl_eco_header,hold_slack_ns,0.005306
katherine_dtl_eco_header,max_delays_ns,10.714
katherine_dtl_eco_header,period_ns,0.714
katherine_dtl_eco_header,power_mw,528.292
katherine_dtl_eco_header,setup_slack_ns,0.023668
katherine_dtl_eco_header,synth_cells,9177
katherine_dtl_eco_header,timed_endpoints,28226
katherine_dtl_eco_header,wire_length_um,217409
katherine_dtl_eco_ready,bench_cal_race_new,8
katherine_dtl_eco_ready,bench_cal_race_old,27
katherine_dtl_eco_ready,bench_cal_write_idle_cycles,8
katherine_dtl_eco_ready,bench_cal_write_read_cycles,7
katherine_dtl_eco_ready,bench_clamp_beats,4841
katherine_dtl_eco_ready,bench_cycles,13137
katherine_dtl_eco_ready,bench_faults_injected,53
katherine_dtl_eco_ready,bench_header_image_flags,14522
katherine_dtl_eco_ready,bench_header_images,14522
katherine_dtl_eco_ready,bench_idle_end_ns,17438.4
katherine_dtl_eco_ready,bench_idle_start_ns,16438.8
katherine_dtl_eco_ready,bench_lane_fill_pct,94.291
katherine_dtl_eco_ready,bench_latency_max_cycles,55
katherine_dtl_eco_ready,bench_latency_min_cycles,51
katherine_dtl_eco_ready,bench_mask_change_max_cycles,3
katherine_dtl_eco_ready,bench_mask_change_min_cycles,3
katherine_dtl_eco_ready,bench_mask_changes_seen,25
katherine_dtl_eco_ready,bench_mask_framing_delay_cycles,134
katherine_dtl_eco_ready,bench_mask_image_flags,4112
katherine_dtl_eco_ready,bench_mask_images,4112
katherine_dtl_eco_ready,bench_mask_ready_delay_cycles,294
katherine_dtl_eco_ready,bench_pop_latency_beats,1536
katherine_dtl_eco_ready,bench_pop_latency_max_cycles,44
katherine_dtl_eco_ready,bench_pop_latency_min_cycles,44
katherine_dtl_eco_ready,bench_readout_end_ns,16297.1
katherine_dtl_eco_ready,bench_readout_start_ns,8583.35
katherine_dtl_eco_ready,bench_ready_reset_end_ns,12277.6
katherine_dtl_eco_ready,bench_workload_end_ns,16368.8
katherine_dtl_eco_ready,bench_workload_start_ns,6988.99
katherine_dtl_eco_ready,cell_area_um2,3242.01
katherine_dtl_eco_ready,core_area_um2,269992
katherine_dtl_eco_ready,die_area_um2,272387
katherine_dtl_eco_ready,excepted_endpoints,2069
katherine_dtl_eco_ready,exceptions,18
katherine_dtl_eco_ready,hold_slack_ns,0.005289
katherine_dtl_eco_ready,max_delays_ns,11.284
katherine_dtl_eco_ready,period_ns,0.714
katherine_dtl_eco_ready,power_mw,528.292
katherine_dtl_eco_ready,setup_slack_ns,0.023686
katherine_dtl_eco_ready,synth_cells,9216
katherine_dtl_eco_ready,timed_endpoints,28226
katherine_dtl_eco_ready,wire_length_um,217447
katherine_dtl_eco_slew,bench_cal_race_new,8
katherine_dtl_eco_slew,bench_cal_race_old,27
katherine_dtl_eco_slew,bench_cal_write_idle_cycles,8
katherine_dtl_eco_slew,bench_cal_write_read_cycles,7
katherine_dtl_eco_slew,bench_clamp_beats,4841
katherine_dtl_eco_slew,bench_cycles,13137
katherine_dtl_eco_slew,bench_faults_injected,53
katherine_dtl_eco_slew,bench_header_image_flags,14522
katherine_dtl_eco_slew,bench_header_images,14522
katherine_dtl_eco_slew,bench_idle_end_ns,17438.4
katherine_dtl_eco_slew,bench_idle_start_ns,16438.8
katherine_dtl_eco_slew,bench_lane_fill_pct,94.291
katherine_dtl_eco_slew,bench_latency_max_cycles,55
katherine_dtl_eco_slew,bench_latency_min_cycles,51
katherine_dtl_eco_slew,bench_mask_change_max_cycles,3
katherine_dtl_eco_slew,bench_mask_change_min_cycles,3
katherine_dtl_eco_slew,bench_mask_changes_seen,25
katherine_dtl_eco_slew,bench_mask_framing_delay_cycles,134
katherine_dtl_eco_slew,bench_mask_image_flags,4112
katherine_dtl_eco_slew,bench_mask_images,4112
katherine_dtl_eco_slew,bench_mask_ready_delay_cycles,294
katherine_dtl_eco_slew,bench_pop_latency_beats,1536
katherine_dtl_eco_slew,bench_pop_latency_max_cycles,44
katherine_dtl_eco_slew,bench_pop_latency_min_cycles,44
katherine_dtl_eco_slew,bench_readout_end_ns,16297.1
katherine_dtl_eco_slew,bench_readout_start_ns,8583.35
katherine_dtl_eco_slew,bench_ready_reset_end_ns,12277.6
katherine_dtl_eco_slew,bench_workload_end_ns,16368.8
katherine_dtl_eco_slew,bench_workload_start_ns,6988.99
katherine_dtl_eco_slew,cell_area_um2,3242.01
katherine_dtl_eco_slew,core_area_um2,269992
katherine_dtl_eco_slew,die_area_um2,272387
katherine_dtl_eco_slew,excepted_endpoints,2069
katherine_dtl_eco_slew,exceptions,18
katherine_dtl_eco_slew,hold_slack_ns,0.005289
katherine_dtl_eco_slew,max_delays_ns,11.284
katherine_dtl_eco_slew,period_ns,0.714
katherine_dtl_eco_slew,power_mw,528.28
katherine_dtl_eco_slew,setup_slack_ns,0.023686
katherine_dtl_eco_slew,synth_cells,9216
katherine_dtl_eco_slew,timed_endpoints,28226
katherine_dtl_eco_slew,wire_length_um,217447
