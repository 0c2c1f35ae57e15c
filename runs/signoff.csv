name,figure,value
dedup_lane,bench_throughput_mbps,10578.6
dedup_lane,bench_window_end_ns,27029.8
dedup_lane,bench_window_start_ns,4809.8
dedup_lane,cell_area_um2,8861.83
dedup_lane,core_area_um2,22817.6
dedup_lane,die_area_um2,23234.7
dedup_lane,excepted_endpoints,16606
dedup_lane,exceptions,7
dedup_lane,hold_slack_ns,0.011747
dedup_lane,max_delays_ns,11.111
dedup_lane,period_ns,1.111
dedup_lane,power_mw,31.2974
dedup_lane,setup_slack_ns,0.062598
dedup_lane,synth_cells,58985
dedup_lane,timed_endpoints,41432
dedup_lane,wire_length_um,366109
dedup_top,bench_throughput_mbps,10578.6
dedup_top,bench_window_end_ns,27029.8
dedup_top,bench_window_start_ns,4809.8
dedup_top,cell_area_um2,9145.76
dedup_top,core_area_um2,140024
dedup_top,die_area_um2,141091
dedup_top,excepted_endpoints,194
dedup_top,exceptions,13
dedup_top,hold_slack_ns,0.00714
dedup_top,max_delays_ns,11.111
dedup_top,multicycles,17
dedup_top,period_ns,1.111
dedup_top,power_mw,134.711
dedup_top,setup_slack_ns,0.018048
dedup_top,synth_cells,37538
dedup_top,timed_endpoints,47144
dedup_top,wire_length_um,773749
