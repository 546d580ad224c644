set core_period 1176
set ring_period 10000
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_ring -period $ring_period [get_ports clk_ring]

# no scan, ring registers on clk_ring
set_case_analysis 0 [get_ports {test_mode scan_en}]

source constraints/mie_common.sdc
source constraints/mie_func_ports.sdc
