name,figure,value
mie,bench_read_verify_latency_cycles,14
mie,bench_throughput_gbps,13.607
mie,cell_area_um2,13470.1
mie,core_area_um2,38756
mie,die_area_um2,40510.2
mie,excepted_endpoints,1404
mie,exceptions,8
mie,hold_slack_ns,-0.011311
mie,max_delays_ns,7.426
mie,period_ns,1.176
mie,power_mw,69.7302
mie,setup_slack_ns,-0.016584
mie,synth_cells,60850
mie,timed_endpoints,118364
mie,wire_length_um,1.02716e+06
