name,figure,value
mie,bench_read_verify_latency_cycles,14
mie,bench_throughput_gbps,13.607
mie,bench_wrap_stall_cycles,2766
mie,cell_area_um2,13391.1
mie,core_area_um2,38756
mie,die_area_um2,40510.2
mie,excepted_endpoints,1368
mie,exceptions,8
mie,hold_slack_ns,0.003295
mie,max_delays_ns,7.426
mie,period_ns,1.176
mie,power_mw,69.7784
mie,setup_slack_ns,0.073913
mie,synth_cells,60496
mie,timed_endpoints,118415
mie,wire_length_um,1.03176e+06
