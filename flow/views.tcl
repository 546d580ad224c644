source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_views.sdc
set corner $::env(CORNERS)
read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]

# The model carries the tree's own delay, not the clocks' source latency.
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $corner $::env(VIEWS_DIR)/mie_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/mie.lef
}
