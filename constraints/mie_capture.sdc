set core_period 5000
set ring_period 10000
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_ring -period $ring_period [get_ports clk_ring]

# ring registers on their group's clock
set_case_analysis 1 [get_ports test_mode]
# D inputs selected, every group gate open
set_case_analysis 0 [get_ports scan_en]

source constraints/mie_common.sdc
source /opt/signoff/sdc.tcl

# every port on clk_core
set core [at_mean_arrival clk_core]
set inputs [get_ports -filter "direction == input" {mc_* ee_* ring_* rst_* test_mode scan_en scan_in*}]
set outputs [get_ports -filter "direction == output" {mc_* ee_* ring_* irq_* scan_out*}]
set_input_delay {*}$core -max [expr {0.4 * $core_period}] $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max [expr {0.4 * $core_period}] $outputs
set_output_delay {*}$core -min 0 $outputs
