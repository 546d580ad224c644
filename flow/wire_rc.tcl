source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(MIE_ROOT)/flow/layer_rc.tcl

# Clock nets are routed on M5 and above, not at the platform's mean of all layers.
set_wire_rc -clock -layer M5
