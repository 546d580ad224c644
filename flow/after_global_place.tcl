# spare cells first, so that their flops join the groups and chains
source $::env(MIE_ROOT)/flow/spare_cells.tcl
source $::env(MIE_ROOT)/flow/scan_stitch.tcl
