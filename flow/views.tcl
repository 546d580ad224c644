source $::env(SCRIPTS_DIR)/load.tcl

# Each mode's constraints are written out resolved, in a session with both
# corners, so that every port budget counts from the register that
# at_mean_arrival picks on this layout's tree and the file needs no helper.
if {[env_var_exists_and_non_empty VIEWS_MODE]} {
  set mode $::env(VIEWS_MODE)
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_db $::env(RESULTS_DIR)/6_final.odb
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
  }
  set ::clock_tree_built 1
  read_sdc $::env(MIE_ROOT)/constraints/mie_$mode.sdc
  set sdc $::env(VIEWS_DIR)/mie_$mode.sdc
  write_sdc $sdc

  # The writer names the slow library in each set_driving_cell, which a
  # session with the fast corner alone can't find, so the name is dropped.
  set file [open $sdc]
  set text [read $file]
  close $file
  regsub -all -line {^(set_driving_cell) -library \S+} $text {\1} text
  set file [open $sdc w]
  puts -nonewline $file $text
  close $file
} else {
  load_design 6_final.odb 6_views.sdc
  set corner $::env(CORNERS)
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
  set_propagated_clock [all_clocks]

  # The model carries the tree's own delay, not the clocks' source latency.
  # Each corner's library has a name of its own, since a timer that reads
  # both warns of a library read twice.
  set_clock_latency -source 0 [all_clocks]
  write_timing_model -scene $corner -library_name mie_$corner $::env(VIEWS_DIR)/mie_$corner.lib
}

# abstract, once
if {[env_var_exists_and_non_empty VIEWS_MODE] || $::env(CORNERS) ne "slow"} {
  exit
}
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/mie.lef
