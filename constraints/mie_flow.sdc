set core_period 1176
set ring_period 10000
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_ring -period $ring_period [get_ports clk_ring]

source constraints/mie_common.sdc
source constraints/mie_func_ports.sdc

# The flow leaves test_mode free, so the ring registers also take clk_core
# through the test clock mux. The test modes time the ring ports against
# clk_core at 40% of the period, so they get that budget here as well, and
# only the ring clock's own budget stays off the clk_core paths.
set ring_inputs [get_ports -filter "direction == input" {ring_* rst_ring_n}]
set ring_outputs [get_ports -filter "direction == output" ring_*]
set_input_delay {*}$core -add_delay -max $other_delay $ring_inputs
set_input_delay {*}$core -add_delay -min 0 $ring_inputs
set_output_delay {*}$core -add_delay -max $other_delay $ring_outputs
set_output_delay {*}$core -add_delay -min 0 $ring_outputs
set_false_path -from [get_clocks clk_ring] -through $ring_inputs -to [get_clocks clk_core]
set_false_path -from [get_clocks clk_core] -through $ring_outputs -to [get_clocks clk_ring]

# At the fast corner the flow read input hold about 10 ps better than the
# sign-off (mc_rd_data[121], layout flow_be2), because its reference
# register's clock came 6 ps later and the port buffer was 4 ps slower. The
# inputs on clk_core therefore keep 15 ps more hold here.
set core_inputs [get_ports -filter "direction == input" {mc_* ee_* rst_core_n scan_en scan_in*}]
set_input_delay {*}$core -min -15 $core_inputs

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
