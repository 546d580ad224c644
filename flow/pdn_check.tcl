source $::env(MIE_ROOT)/flow/layer_rc.tcl
foreach net {VDD VSS} {
  check_power_grid -net $net
}
