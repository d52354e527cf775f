name,figure,value
dtl_partition,bench_cycles,21839
dtl_partition,bench_idle_end_ns,15560.2
dtl_partition,bench_idle_start_ns,14132.2
dtl_partition,bench_lane_fill_pct,100
dtl_partition,cell_area_um2,14109.4
dtl_partition,core_area_um2,35914.9
dtl_partition,die_area_um2,36257
dtl_partition,hold_slack_ns,0.008517
dtl_partition,period_ns,0.714
dtl_partition,power_mw,69.382
dtl_partition,setup_slack_ns,0.015241
dtl_partition,synth_cells,70855
dtl_partition,wire_length_um,462572
