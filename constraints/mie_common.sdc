# electrical environment at the ports
set clock_ports [get_ports {clk_core clk_ring}]
set data_inputs [all_inputs -no_clocks]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $clock_ports
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $data_inputs
set_load 10 [all_outputs]

# margins
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so they take twice the cell derate.
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# ring and core crossings
set ring_clock [get_clocks clk_ring]
set core_clocks [get_clocks -quiet {clk_core clk_grp*}]

# Every signal between the ring and the core passes a two-stage synchronizer
# or is held by a synchronized handshake, so one core period bounds its path
# in either direction. Hold does not apply between asynchronous clocks, so
# only the hold checks are cut.
set_max_delay -ignore_clock_latency -from $ring_clock -to $core_clocks $core_period
set_false_path -hold -from $ring_clock -to $core_clocks
set_max_delay -ignore_clock_latency -from $core_clocks -to $ring_clock $core_period
set_false_path -hold -from $core_clocks -to $ring_clock
