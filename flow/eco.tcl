source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco_in.odb 5_eco_in.sdc

# The sign-off's own extraction of this layout is read, so that the misses
# found here are the ones that the sign-off reports.
read_spef -corner slow $::env(ECO_SPEF_SLOW)
read_spef -corner fast $::env(ECO_SPEF_FAST)
set_propagated_clock [all_clocks]

# hold misses at the fast corner
set hold_margin 3.0
set setup_room 60.0
set delay_cell BUFx2_ASAP7_75t_R
set ends {}
foreach path [find_timing_paths -path_delay min -scenes fast -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max $hold_margin -sort_by_slack] {
  set pin [get_property $path endpoint]
  set name [get_full_name $pin]
  if {[dict exists $ends $name]} {
    continue
  }
  dict set ends $name [get_property $path slack]
}
utl::info FLW 950 "[dict size $ends] endpoints within $hold_margin ps of a hold miss"

# One delay buffer in front of each such endpoint, where its setup slack
# leaves room for it. An endpoint without that room is reported and left.
global_route -start_incremental
set added 0
dict for {name slack} $ends {
  if {[llength [get_ports -quiet $name]]} {
    utl::warn FLW 954 "$name: hold slack $slack ps at an output port, not mended"
    continue
  }
  set pin [get_pins $name]
  set setup [get_property $pin slack_max]
  if {![string is double -strict $setup] || $setup < $setup_room} {
    utl::warn FLW 951 "$name: hold slack $slack ps, setup slack $setup ps leaves no room, not mended"
    continue
  }
  insert_buffer -buffer_cell $delay_cell -load_pins $pin -buffer_name eco_hold_$added -net_name eco_hold_net_$added
  utl::info FLW 952 [format "%s: hold slack %.1f ps, setup slack %.1f ps, delay buffer added" $name $slack $setup]
  incr added
}

# only the new buffers move, every other cell locked
set block [ord::get_db_block]
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![string match eco_hold_* [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# reroute the changed nets
foreach inst [$block getInsts] {
  if {[string match eco_hold_* [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1
if {![design_is_routed]} {
  utl::error FLW 955 "nets left unrouted after the ECO"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
utl::info FLW 953 "$added delay buffers added"

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
