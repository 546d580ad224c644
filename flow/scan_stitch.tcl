set block [ord::get_db_block]
set ::dbu [$block getDbUnitsPerMicron]
set chain_count 16
set groups 4
set chains_per_group [expr {$chain_count / $groups}]
set ::column_width 4.0

proc master_of {inst} {
  [$inst getMaster] getName
}

proc plain_name {inst} {
  string map {\\ ""} [$inst getName]
}

proc is_flop {inst} {
  string match SDFH* [master_of $inst]
}

proc is_gate {inst} {
  string match ICG* [master_of $inst]
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

proc loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend found $iterm
    }
  }
  return $found
}

proc output_nets {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend found [$iterm getNet]
    }
  }
  return $found
}

# Flops clocked through a cell on a clock net, through gates, buffers and
# muxes. A clock that reaches a data pin is a fault of the netlist.
proc flops_behind {iterm depth} {
  set inst [$iterm getInst]
  set pin [[$iterm getMTerm] getName]
  if {[is_flop $inst]} {
    if {$pin ne "CLK"} {
      utl::error FLW 920 "clock net reaches [$inst getName]/$pin"
    }
    return [list $inst]
  }
  if {[[$inst getMaster] isBlock] || $depth > 4} {
    return {}
  }
  set found {}
  foreach net [output_nets $inst] {
    foreach load [loads $net] {
      lappend found {*}[flops_behind $load [expr {$depth + 1}]]
    }
  }
  return $found
}

# clock trunk and group gates
set trunk [[$block findBTerm clk_core] getNet]
set group_gates {}
set trunk_flops {}
foreach iterm [loads $trunk] {
  set inst [$iterm getInst]
  if {[is_gate $inst]} {
    lappend group_gates $inst
  } elseif {[is_flop $inst]} {
    lappend trunk_flops $inst
  } else {
    utl::error FLW 921 "unexpected cell [$inst getName] on the clk_core trunk"
  }
}
set group_gates [lmap pair [lsort -dictionary -index 0 [lmap gate $group_gates {list [$gate getName] $gate}]] {lindex $pair 1}]
if {[llength $group_gates] != $groups} {
  utl::error FLW 922 "expected $groups group clock gates on the clk_core trunk, found [llength $group_gates]"
}
set group_nets {}
foreach gate $group_gates {
  lappend group_nets [[$gate findITerm GCLK] getNet]
}

# clock sinks below the group gates
# A cell with several pins on group clocks (a mux built from gates) counts as
# one sink.
set units {}
set sink_pins {}
set sink_origin {}
foreach net $group_nets {
  set origin [lsearch -exact $group_nets $net]
  foreach iterm [loads $net] {
    set inst [$iterm getInst]
    # SRAM clock pins join their region's subtree once the tree is built
    if {![[$inst getMaster] isBlock]} {
      dict lappend sink_pins [$inst getName] $iterm
      dict set sink_origin [$inst getName] $origin
    }
  }
}
set seen {}
dict for {name pins} $sink_pins {
  set flops [lsort -unique [flops_behind [lindex $pins 0] 0]]
  if {![llength $flops]} {
    utl::error FLW 923 "$name takes a group clock and clocks no flop"
  }
  set sum_x 0.0
  set sum_y 0.0
  foreach flop $flops {
    if {[dict exists $seen [$flop getName]]} {
      utl::error FLW 924 "[$flop getName] is reached by two group clock sinks"
    }
    dict set seen [$flop getName] 1
    lassign [centre $flop] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $flops]
  lappend units [dict create name $name pins $pins flops $flops origin [dict get $sink_origin $name] \
    x [expr {$sum_x / $count}] y [expr {$sum_y / $count}]]
}
set total 0
foreach unit $units {
  incr total [llength [dict get $unit flops]]
}
set flop_total 0
foreach inst [$block getInsts] {
  if {[is_flop $inst]} {
    incr flop_total
  }
}
if {$total + [llength $trunk_flops] != $flop_total} {
  utl::error FLW 925 "$flop_total scan flops, but $total below the group gates and [llength $trunk_flops] on the trunk"
}

# chain lengths L and L + 1, a quarter of the flops in each group
set length [expr {$total / $chain_count}]
set extra [expr {$total % $chain_count}]
set group_size {}
for {set group 0} {$group < $groups} {incr group} {
  set longer [expr {min($chains_per_group, max(0, $extra - $chains_per_group * $group))}]
  lappend group_size [expr {$chains_per_group * $length + $longer}]
}

# Split the units into a low and a high side along one axis, with exactly
# the wanted number of flops on the low side. Whole units go by their
# centre, and single flops nearest the cut settle the count.
proc split_units {units key wanted} {
  set ordered [lsort -real -index 1 [lmap unit $units {list $unit [dict get $unit $key]}]]
  set low {}
  set high {}
  set count 0
  foreach pair $ordered {
    set unit [lindex $pair 0]
    set size [llength [dict get $unit flops]]
    if {$count + $size <= $wanted && [llength $high] == 0} {
      lappend low $unit
      incr count $size
    } else {
      lappend high $unit
    }
  }
  set rest {}
  foreach unit $high {
    if {$count < $wanted && [llength [dict get $unit flops]] == 1} {
      lappend low $unit
      incr count
    } else {
      lappend rest $unit
    }
  }
  if {$count != $wanted} {
    utl::error FLW 926 "cannot split the groups evenly: $count of $wanted flops on one side"
  }
  list $low $rest
}

# groups 0 south-west, 1 north-west, 2 north-east, 3 south-east
lassign [split_units $units x [expr {[lindex $group_size 0] + [lindex $group_size 1]}]] west east
lassign [split_units $west y [lindex $group_size 0]] group_units(0) group_units(1)
lassign [split_units $east y [lindex $group_size 3]] group_units(3) group_units(2)

# Each clock sink (a flop, a register clock gate with its flops, or the ring
# clock mux with the ring flops) moves to the group gate of its region.
for {set group 0} {$group < $groups} {incr group} {
  set net [lindex $group_nets $group]
  foreach unit $group_units($group) {
    foreach pin [dict get $unit pins] {
      if {[$pin getNet] ne $net} {
        $pin disconnect
        $pin connect $net
      }
    }
  }
}

# first stages of synchronizers
# A first stage is a flop whose D comes, through buffers and inverters alone,
# from an input port or from a flop of the other domain. A chain must not end
# on one, or the crossing check sees the scan path as part of the
# synchronizer.
proc domain_of {flop} {
  set driver [[[$flop findITerm CLK] getNet] getFirstOutput]
  if {$driver eq "NULL" || [is_gate [$driver getInst]]} {
    return core
  }
  return "ring"
}

proc is_first_stage {flop} {
  set net [[$flop findITerm D] getNet]
  for {set level 0} {$level < 3} {incr level} {
    if {[llength [$net getBTerms]]} {
      return 1
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    if {[is_flop $inst]} {
      return [expr {[domain_of $inst] ne [domain_of $flop]}]
    }
    if {![regexp {^(BUF|INV|HB)} [master_of $inst]]} {
      return 0
    }
    set net [[$inst findITerm A] getNet]
  }
  return 0
}

# scan port nets after port buffering
proc scan_source {block index} {
  set bterm [$block findBTerm "scan_in\[$index\]"]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$index\]"]
    $bterm connect $net
  }
  foreach iterm [loads $net] {
    if {[regexp {^BUF} [master_of [$iterm getInst]]]} {
      return [lindex [output_nets [$iterm getInst]] 0]
    }
  }
  return $net
}

proc output_net_of {block flop} {
  set qn [$flop findITerm QN]
  set net [$qn getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$flop getName]__qn"]
    $qn connect $net
  }
  return $net
}

proc drive_scan_output {block index net} {
  set bterm [$block findBTerm "scan_out\[$index\]"]
  set old [$bterm getNet]
  set driver [expr {$old eq "NULL" ? "NULL" : [$old getFirstOutput]}]
  if {$driver ne "NULL" && [regexp {^BUF} [master_of [$driver getInst]]]} {
    set input [[$driver getInst] findITerm A]
    set tie_net [$input getNet]
    $input disconnect
    $input connect $net
  } else {
    set tie_net $old
    $bterm disconnect
    $bterm connect $net
  }
  if {$tie_net ne "NULL" && ![llength [loads $tie_net]] && ![llength [$tie_net getBTerms]]} {
    set tie [$tie_net getFirstOutput]
    if {$tie ne "NULL" && [regexp {^TIE} [master_of [$tie getInst]]]} {
      odb::dbInst_destroy [$tie getInst]
    }
    odb::dbNet_destroy $tie_net
  } elseif {$tie_net ne "NULL" && [$tie_net getName] eq [$bterm getName]} {
    # The tie net that synthesis shared with other pins keeps the port's
    # name, which a DEF reader would take for the port's net.
    $tie_net rename "scan_out_tie_$index"
  }
}

# A band is stitched in columns of alternating direction, so that neighbours
# in the chain are neighbours on the die.
proc snake {flops} {
  set keyed {}
  foreach flop $flops {
    lassign [centre $flop] x y
    set column [expr {int(floor($x / $::column_width))}]
    lappend keyed [list $flop $column [expr {$column % 2 ? -$y : $y}]]
  }
  lmap entry [lsort -integer -index 1 [lsort -real -index 2 $keyed]] {lindex $entry 0}
}

set chain_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
set group_file [open $::env(RESULTS_DIR)/scan_groups.txt w]
puts $chain_file "# chain group clock scan_in scan_out length: then one flop a line, from scan_in, with the polarity at its SI"
puts $group_file "# group gate flops, then one clock sink a line: group instance/pins flops group_in_the_rtl"

for {set group 0} {$group < $groups} {incr group} {
  set flops {}
  foreach unit $group_units($group) {
    lappend flops {*}[dict get $unit flops]
    set pins [lmap pin [dict get $unit pins] {[$pin getMTerm] getName}]
    puts $group_file [format "sink %d %s/%s %d %d" $group [string map {\\ ""} [dict get $unit name]] [join $pins ,] \
      [llength [dict get $unit flops]] [dict get $unit origin]]
  }
  puts $group_file [format "group %d %s %d" $group [plain_name [lindex $group_gates $group]] [llength $flops]]

  # four bands across the group's longer side
  set xs [lmap flop $flops {lindex [centre $flop] 0}]
  set ys [lmap flop $flops {lindex [centre $flop] 1}]
  set across [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] > [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set ordered [lmap pair [lsort -real -index 1 [lmap flop $flops {list $flop [lindex [centre $flop] $across]}]] {lindex $pair 0}]

  set start 0
  for {set band 0} {$band < $chains_per_group} {incr band} {
    set chain [expr {$group * $chains_per_group + $band}]
    set size [expr {$length + ($chain < $extra ? 1 : 0)}]
    set members [snake [lrange $ordered $start [expr {$start + $size - 1}]]]
    incr start $size

    # never end on a synchronizer's first stage
    set last [expr {[llength $members] - 1}]
    for {set position $last} {$position > 0 && [is_first_stage [lindex $members $position]]} {incr position -1} {}
    if {$position != $last} {
      set moved [lindex $members $position]
      set members [lreplace $members $position $position]
      lappend members $moved
      if {[is_first_stage [lindex $members end]]} {
        utl::error FLW 927 "chain $chain has no flop to end on"
      }
    }

    set previous [scan_source $block $chain]
    set polarity 0
    puts $chain_file [format "chain %d %d clk_grp%d scan_in\[%d\] scan_out\[%d\] %d" $chain $group $group $chain $chain [llength $members]]
    foreach flop $members {
      set si [$flop findITerm SI]
      $si disconnect
      $si connect $previous
      puts $chain_file [format "  %s %s" [plain_name $flop] [expr {$polarity ? "inverted" : "true"}]]
      set previous [output_net_of $block $flop]
      set polarity [expr {!$polarity}]
    }
    drive_scan_output $block $chain $previous
  }
}
foreach flop $trunk_flops {
  puts $group_file [format "trunk %s" [plain_name $flop]]
}
close $chain_file
close $group_file
utl::info FLW 928 "[llength $units] clock sinks in $groups groups of [join $group_size {, }] flops, $chain_count chains of $length to [expr {$length + ($extra ? 1 : 0)}]"
