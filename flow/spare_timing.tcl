source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the sign-off's extraction of the ECO layout
read_spef -corner slow $::env(ECO_SPEF_SLOW)
read_spef -corner fast $::env(ECO_SPEF_FAST)
set_propagated_clock [all_clocks]

# used spares and the pins of the patch
set tie_master TIELOx1_ASAP7_75t_L
set outputs {}
set flop_inputs {}
set free_buffers {}
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} {
    continue
  }
  set master [[$inst getMaster] getName]
  if {$master eq $tie_master} {
    continue
  }
  if {[string match SDFH* $master]} {
    set driver [[[$inst findITerm D] getNet] getFirstOutput]
    if {$driver ne "NULL" && [[[$driver getInst] getMaster] getName] ne $tie_master} {
      lappend outputs [get_pins [$inst getName]/QN]
      lappend flop_inputs [get_pins [$inst getName]/D]
    }
    continue
  }
  set output [$inst findITerm Y]
  if {$output ne "NULL" && [$output getNet] ne "NULL"} {
    lappend outputs [get_pins [$inst getName]/Y]
  } elseif {$master in {BUFx2_ASAP7_75t_R BUFx4_ASAP7_75t_L}} {
    lappend free_buffers $inst
  }
}
utl::info FLW 1010 "[llength $outputs] spare outputs carry the patch, [llength $free_buffers] spare buffers are free"

proc paths {delay scene count args} {
  find_timing_paths -path_delay $delay -scenes $scene -group_path_count $count -endpoint_path_count 1 -sort_by_slack {*}$args
}

# Worst slack, negative sum and failing endpoints of a set of paths, in ps.
proc summary {ends} {
  set worst ""
  set total 0.0
  set failing 0
  set seen {}
  foreach end $ends {
    set name [get_full_name [get_property $end endpoint]]
    if {[dict exists $seen $name]} {
      continue
    }
    dict set seen $name 1
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
  if {$worst eq ""} {
    return "no paths"
  }
  format "worst %.1f ps, total %.1f ps, %d failing of %d endpoints" $worst $total $failing [dict size $seen]
}

foreach scene {slow fast} {
  puts "setup $scene: [summary [paths max $scene 1000000 -slack_max 0]]"
  puts "hold $scene: [summary [paths min $scene 1000000 -slack_max 0]]"
  puts "setup $scene worst: [format %.1f [get_property [lindex [paths max $scene 1] 0] slack]] ps"
  puts "hold $scene worst: [format %.1f [get_property [lindex [paths min $scene 1] 0] slack]] ps"
}

# paths through the patch
if {[llength $outputs] == 0} {
  exit 0
}
set patch_ends {}
foreach scene {slow fast} {
  foreach delay {max min} {
    set ends [paths $delay $scene 100000 -through $outputs]
    if {[llength $flop_inputs]} {
      lappend ends {*}[paths $delay $scene 100000 -to $flop_inputs]
    }
    dict set patch_ends $scene $delay $ends
    set side [expr {$delay eq "max" ? "setup" : "hold"}]
    puts "patch $side $scene: [summary $ends]"
  }
}
report_checks -path_delay max -scenes slow -through $outputs -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_checks -path_delay min -scenes fast -through $outputs -format full_clock_expanded -fields {slew cap fanout} -digits 1

# slew and load limits on the patch's nets
set limit_faults 0
foreach pin $outputs {
  set net [get_nets -of_objects $pin]
  foreach scene {slow fast} {
    set report [report_check_types -scenes $scene -max_slew -max_capacitance -violators -net $net]
    if {[string match *VIOLATED* $report]} {
      incr limit_faults
      puts $report
    }
  }
}
puts "patch limits: $limit_faults slew or load faults on [llength $outputs] nets"

# Hold misses on the patch's paths get a spare buffer in front of their
# endpoint, where setup leaves room for it; no other cell is added.
if {!$::env(ECO_HOLD_FIX)} {
  exit 0
}
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 3.0}]
set setup_room 60.0
set misses {}
foreach scene {slow fast} {
  foreach end [dict get $patch_ends $scene min] {
    set slack [get_property $end slack]
    set pin [get_property $end endpoint]
    set name [get_full_name $pin]
    if {$slack < $hold_margin && ![dict exists $misses $name]} {
      dict set misses $name $slack
    }
  }
}
if {[dict size $misses] == 0} {
  utl::info FLW 1011 "no hold miss on the patch's paths"
  exit 0
}

global_route -start_incremental
set touched {}
set added 0
dict for {name slack} $misses {
  set pin [get_pins $name]
  set setup [get_property $pin slack_max]
  if {![string is double -strict $setup] || $setup < $setup_room} {
    utl::warn FLW 1012 [format "%s: hold slack %.1f ps, setup slack %s ps leaves no room, not mended" $name $slack $setup]
    continue
  }
  lassign [split $name /] inst_name pin_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  lassign [$iterm getAvgXY] ok x y
  set best ""
  set index 0
  foreach buffer $free_buffers {
    set box [$buffer getBBox]
    set length [expr {hypot(([$box xMin] + [$box xMax]) / 2 - $x, ([$box yMin] + [$box yMax]) / 2 - $y) / double($dbu)}]
    if {$best eq "" || $length < [lindex $best 0]} {
      set best [list $length $index]
    }
    incr index
  }
  if {$best eq ""} {
    utl::warn FLW 1015 "$name: hold slack $slack ps, no free spare buffer"
    continue
  }
  lassign $best length index
  set buffer [lindex $free_buffers $index]
  set free_buffers [lreplace $free_buffers $index $index]
  set net [$iterm getNet]
  set delayed [odb::dbNet_create $block eco_sweep_hold_$added]
  $buffer setDoNotTouch 0
  set input [$buffer findITerm A]
  dict set touched [[$input getNet] getName] [$input getNet]
  $input disconnect
  $input connect $net
  [$buffer findITerm Y] connect $delayed
  $iterm disconnect
  $iterm connect $delayed
  $buffer setDoNotTouch 1
  dict set touched [$net getName] $net
  dict set touched [$delayed getName] $delayed
  utl::info FLW 1013 [format "%s: hold slack %.1f ps, setup slack %.1f ps, spare buffer %s at %.1f um" \
    $name $slack $setup [$buffer getName] $length]
  incr added
}
if {$added == 0} {
  exit 0
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/spare_hold_drc.rpt -verbose 1
if {![design_is_routed]} {
  utl::error FLW 1014 "nets left unrouted after the hold repair"
}
global_connect
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
