set core_period 1250
set ring_period 10000
set group_period 5000
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_ring -period $ring_period [get_ports clk_ring]

# group clocks on the outputs of the four group gates
foreach cell [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
  if {[regexp {g_group\\?\[([0-3])\\?\]\.u_gate} [get_full_name $cell] -> group]} {
    set first [expr {1 + 2 * $group}]
    # The phase counter opens one group gate a cycle, so each group clock keeps
    # one clk_core pulse in four, its slot 1.25 ns after the group before it.
    create_generated_clock -name clk_grp$group -source [get_ports clk_core] \
      -edges [list $first [expr {$first + 1}] [expr {$first + 8}]] [get_pins -of_objects $cell -filter "direction == output"]
  }
}

# scan enabled, ring registers on their group's clock
set_case_analysis 1 [get_ports {test_mode scan_en}]

source constraints/mie_common.sdc
source /opt/signoff/sdc.tcl

# scan ports, four chains to a group
for {set group 0} {$group < 4} {incr group} {
  set clock [at_mean_arrival clk_grp$group]
  set bits [lmap chain {0 1 2 3} {expr {4 * $group + $chain}}]
  set inputs [get_ports [lmap bit $bits {format "scan_in\[%d\]" $bit}]]
  set outputs [get_ports [lmap bit $bits {format "scan_out\[%d\]" $bit}]]
  set_input_delay {*}$clock -max [expr {0.4 * $group_period}] $inputs
  set_input_delay {*}$clock -min 0 $inputs
  set_output_delay {*}$clock -max [expr {0.4 * $group_period}] $outputs
  set_output_delay {*}$clock -min 0 $outputs
}

# every other port on clk_core
set core [at_mean_arrival clk_core]
set other_inputs [get_ports -filter "direction == input" {mc_* ee_* ring_* rst_* test_mode scan_en}]
set other_outputs [get_ports -filter "direction == output" {mc_* ee_* ring_* irq_*}]
set_input_delay {*}$core -max [expr {0.4 * $core_period}] $other_inputs
set_input_delay {*}$core -min 0 $other_inputs
set_output_delay {*}$core -max [expr {0.4 * $core_period}] $other_outputs
set_output_delay {*}$core -min 0 $other_outputs
