set core_period 1176
set ring_period 10000
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_ring -period $ring_period [get_ports clk_ring]

source constraints/mie_common.sdc
source constraints/mie_func_ports.sdc

# The flow leaves test_mode free, so the ring registers also take clk_core
# through the test clock mux. Ring ports meet clk_core only in the test
# modes, which time them against clk_core with their own delays.
set_false_path -from [get_ports -filter "direction == input" {ring_* rst_ring_n}] -to [get_clocks clk_core]
# Likewise for ring outputs launched by clk_core through that mux.
set_false_path -from [get_clocks clk_core] -to [get_ports -filter "direction == output" ring_*]

# test_mode is held by case analysis in every sign-off mode and never
# switches during operation. The flow leaves it free only so that the clock
# gates pass edges, so its paths get two cycles and stay constrained.
set_multicycle_path -setup 2 -from [get_ports test_mode]
# The crossing bound to the ring takes precedence over the multicycle, so
# test_mode gets the same two cycles there.
set_max_delay -ignore_clock_latency -from [get_ports test_mode] -to $ring_clock [expr {2 * $core_period}]
# A static input needs no hold check. Held, it padded the clock mux select
# with a chain of buffers against the falling clock edge.
set_false_path -hold -from [get_ports test_mode]
