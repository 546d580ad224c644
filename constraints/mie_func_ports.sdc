source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set ring [at_mean_arrival clk_ring]
set other_delay [expr {0.4 * $core_period}]

# memory controller, south edge
set_input_delay {*}$core -max 530 [get_ports -filter "direction == input" mc_*]
set_input_delay {*}$core -min 0 [get_ports -filter "direction == input" mc_*]
set_output_delay {*}$core -max 530 [get_ports -filter "direction == output" mc_*]
set_output_delay {*}$core -min 0 [get_ports -filter "direction == output" mc_*]

# encryption engine, north edge
set_input_delay {*}$core -max 640 [get_ports -filter "direction == input" ee_*]
set_input_delay {*}$core -min 0 [get_ports -filter "direction == input" ee_*]
set_output_delay {*}$core -max 640 [get_ports -filter "direction == output" ee_*]
set_output_delay {*}$core -min 0 [get_ports -filter "direction == output" ee_*]

# interrupt
set_output_delay {*}$core -max 590 [get_ports irq_fault]
set_output_delay {*}$core -min 0 [get_ports irq_fault]

# register ring
set_input_delay {*}$ring -max 4000 [get_ports -filter "direction == input" ring_*]
set_input_delay {*}$ring -min 0 [get_ports -filter "direction == input" ring_*]
set_output_delay {*}$ring -max 4000 [get_ports -filter "direction == output" ring_*]
set_output_delay {*}$ring -min 0 [get_ports -filter "direction == output" ring_*]
set_input_delay {*}$ring -max [expr {0.4 * $ring_period}] [get_ports rst_ring_n]
set_input_delay {*}$ring -min 0 [get_ports rst_ring_n]

# core reset and test
set_input_delay {*}$core -max $other_delay [get_ports {rst_core_n test_mode scan_en scan_in*}]
set_input_delay {*}$core -min 0 [get_ports {rst_core_n test_mode scan_en scan_in*}]
set_output_delay {*}$core -max $other_delay [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
