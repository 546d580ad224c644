name,figure,value
mie,bench_hot_page_full_cycles,1980
mie,bench_hot_page_write_rate_gbps,4.783
mie,bench_read_verify_latency_cycles,14
mie,bench_throughput_gbps,13.607
mie,bench_wrap_overlap_five_hold_cycles,283840
mie,bench_wrap_overlap_full_stall_cycles,3053
mie,bench_wrap_overlap_retry_cycles,18
mie,bench_wrap_overlap_six_hold_cycles,425869
mie,bench_wrap_overlap_stall_cycles,20
mie,bench_wrap_overlap_write_rate_gbps,5.111
mie,bench_wrap_review_stall_cycles,15
mie,bench_wrap_review_write_rate_gbps,5.098
mie,bench_wrap_stall_cycles,11
mie,cell_area_um2,15317.1
mie,core_area_um2,38756
mie,die_area_um2,40510.2
mie,excepted_endpoints,1312
mie,exceptions,8
mie,hold_slack_ns,0.005061
mie,max_delays_ns,7.426
mie,period_ns,1.176
mie,power_mw,71.0811
mie,setup_slack_ns,0.038637
mie,synth_cells,69361
mie,timed_endpoints,133734
mie,wire_length_um,1.09485e+06
mie_eco,bench_hot_page_full_cycles,1980
mie_eco,bench_hot_page_write_rate_gbps,4.783
mie_eco,bench_read_verify_latency_cycles,14
mie_eco,bench_sweep_refreshes_ahead,1
mie_eco,bench_sweep_start_cycles,53
mie_eco,bench_throughput_gbps,13.607
mie_eco,bench_wrap_overlap_five_hold_cycles,283840
mie_eco,bench_wrap_overlap_full_stall_cycles,3053
mie_eco,bench_wrap_overlap_retry_cycles,18
mie_eco,bench_wrap_overlap_six_hold_cycles,425869
mie_eco,bench_wrap_overlap_stall_cycles,20
mie_eco,bench_wrap_overlap_write_rate_gbps,5.111
mie_eco,bench_wrap_review_stall_cycles,15
mie_eco,bench_wrap_review_write_rate_gbps,5.098
mie_eco,bench_wrap_stall_cycles,11
mie_eco,cell_area_um2,15317.1
mie_eco,core_area_um2,38756
mie_eco,die_area_um2,40510.2
mie_eco,excepted_endpoints,1312
mie_eco,exceptions,8
mie_eco,hold_slack_ns,0.005069
mie_eco,max_delays_ns,7.426
mie_eco,period_ns,1.176
mie_eco,power_mw,71.0908
mie_eco,setup_slack_ns,0.004614
mie_eco,synth_cells,69664
mie_eco,timed_endpoints,134056
mie_eco,wire_length_um,1.0979e+06
