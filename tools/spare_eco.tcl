source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco_in.odb 5_eco_in.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# spare cells that can stand for a patch gate
# Each binding names, for every input of the spare, the patch gate's pin that
# drives it, or 0 where it stays on its tie net. CONST1 is a spare whose
# inputs all stay low and whose output is then high.
set bindings {
  INVx2_ASAP7_75t_L {
    INVx2_ASAP7_75t_L {A A} NAND2x1_ASAP7_75t_L {A A B A} NOR2x1_ASAP7_75t_L {A A B A}
    XNOR2x1_ASAP7_75t_L {A A B 0} AOI21x1_ASAP7_75t_L {A1 A A2 A B 0} OAI21x1_ASAP7_75t_L {A1 A A2 A B A}
  }
  BUFx2_ASAP7_75t_R {
    BUFx2_ASAP7_75t_R {A A} BUFx4_ASAP7_75t_L {A A} AND2x2_ASAP7_75t_L {A A B A} OR2x2_ASAP7_75t_L {A A B A}
    XOR2x1_ASAP7_75t_L {A A B 0}
  }
  NAND2x1_ASAP7_75t_L {
    NAND2x1_ASAP7_75t_L {A A B B} AOI21x1_ASAP7_75t_L {A1 A A2 B B 0} OAI21x1_ASAP7_75t_L {A1 A A2 0 B B}
    AOI22x1_ASAP7_75t_L {A1 A A2 B B1 0 B2 0} OAI22x1_ASAP7_75t_L {A1 A A2 0 B1 B B2 0}
  }
  NOR2x1_ASAP7_75t_L {
    NOR2x1_ASAP7_75t_L {A A B B} AOI21x1_ASAP7_75t_L {A1 A A2 A B B} AOI22x1_ASAP7_75t_L {A1 A A2 A B1 B B2 B}
  }
  AND2x2_ASAP7_75t_L {AND2x2_ASAP7_75t_L {A A B B} AO22x1_ASAP7_75t_L {A1 A A2 B B1 0 B2 0}}
  OR2x2_ASAP7_75t_L {OR2x2_ASAP7_75t_L {A A B B} AO22x1_ASAP7_75t_L {A1 A A2 A B1 B B2 B}}
  AND4x1_ASAP7_75t_L {AND4x1_ASAP7_75t_L {A A B B C C D D}}
  XOR2x1_ASAP7_75t_L {XOR2x1_ASAP7_75t_L {A A B B}}
  XNOR2x1_ASAP7_75t_L {XNOR2x1_ASAP7_75t_L {A A B B}}
  AOI21x1_ASAP7_75t_L {AOI21x1_ASAP7_75t_L {A1 A1 A2 A2 B B} AOI22x1_ASAP7_75t_L {A1 A1 A2 A2 B1 B B2 B}}
  OAI21x1_ASAP7_75t_L {OAI21x1_ASAP7_75t_L {A1 A1 A2 A2 B B} OAI22x1_ASAP7_75t_L {A1 A1 A2 A2 B1 B B2 B}}
  AOI22x1_ASAP7_75t_L {AOI22x1_ASAP7_75t_L {A1 A1 A2 A2 B1 B1 B2 B2}}
  AO22x1_ASAP7_75t_L {AO22x1_ASAP7_75t_L {A1 A1 A2 A2 B1 B1 B2 B2}}
  OAI22x1_ASAP7_75t_L {OAI22x1_ASAP7_75t_L {A1 A1 A2 A2 B1 B1 B2 B2}}
  CONST1 {
    INVx2_ASAP7_75t_L {A 0} NAND2x1_ASAP7_75t_L {A 0 B 0} NOR2x1_ASAP7_75t_L {A 0 B 0}
    XNOR2x1_ASAP7_75t_L {A 0 B 0} OAI22x1_ASAP7_75t_L {A1 0 A2 0 B1 0 B2 0}
  }
}

# Every binding is checked on the truth tables of the Liberty functions.
proc lib_function {master} {
  set cell [lindex [get_lib_cells */$master] 0]
  set inputs {}
  set function ""
  foreach pin [get_lib_pins -of_objects $cell] {
    set direction [get_property $pin direction]
    if {$direction eq "input"} {
      lappend inputs [get_property $pin name]
    } elseif {$direction eq "output"} {
      set function [get_property $pin function]
    }
  }
  list $inputs [string map {! ! * && + ||} $function]
}

proc evaluate {function values} {
  set expression [regsub -all {[A-Za-z_][A-Za-z0-9_]*} $function {[dict get $values &]}]
  expr [subst $expression]
}

dict for {kind hosts} $bindings {
  if {$kind eq "CONST1"} {
    lassign {{} 1} inputs function
  } else {
    lassign [lib_function $kind] inputs function
  }
  set count [llength $inputs]
  foreach {host binding} $hosts {
    lassign [lib_function $host] host_inputs host_function
    if {[lsort $host_inputs] ne [lsort [dict keys $binding]]} {
      utl::error FLW 990 "binding of $kind on $host names pins [dict keys $binding], the cell has $host_inputs"
    }
    for {set row 0} {$row < (1 << $count)} {incr row} {
      # the key 0 stands for the tie net
      set values {0 0}
      for {set bit 0} {$bit < $count} {incr bit} {
        dict set values [lindex $inputs $bit] [expr {($row >> $bit) & 1}]
      }
      set host_values {}
      dict for {pin source} $binding {
        dict set host_values $pin [dict get $values $source]
      }
      if {[evaluate $host_function $host_values] != [evaluate $function $values]} {
        utl::error FLW 991 "$host does not stand for $kind as bound"
      }
    }
  }
}

# spare inventory
# A gate is free while its output is open, a flop while its D is on a tie net.
proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1]) / double($::dbu)}
}

set tie_master TIELOx1_ASAP7_75t_L
set free {}
set tie_nets {}
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} {
    continue
  }
  set master [[$inst getMaster] getName]
  if {$master eq $tie_master} {
    lappend tie_nets [list [[$inst findITerm L] getNet] [center $inst]]
    continue
  }
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output $iterm
    }
  }
  if {[string match SDFH* $master]} {
    set driver [[[$inst findITerm D] getNet] getFirstOutput]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne $tie_master} {
      continue
    }
  } elseif {$output eq "" || [$output getNet] ne "NULL"} {
    continue
  }
  dict lappend free $master [list $inst [center $inst]]
}
set free_count 0
dict for {master cells} $free {
  incr free_count [llength $cells]
}
utl::info FLW 992 "$free_count free spare cells, [llength $tie_nets] tie nets"

# patch files
proc read_patch {path} {
  set patch [dict create register {} input {} gate {} load {} rewire {} constant {} alias {}]
  set file [open $path]
  foreach line [split [read $file] "\n"] {
    if {$line eq ""} {
      continue
    }
    set kind [lindex $line 0]
    dict set patch $kind [concat [dict get $patch $kind] [list [lrange $line 1 end]]]
  }
  close $file
  return $patch
}

proc pin_location {iterm} {
  lassign [$iterm getAvgXY] ok x y
  if {!$ok} {
    return [center [$iterm getInst]]
  }
  list $x $y
}

proc net_anchor {net} {
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    return [pin_location $driver]
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] ok x y
    if {$ok} {
      return [list $x $y]
    }
  }
  return ""
}

proc resolve {patch port} {
  foreach entry [dict get $patch alias] {
    lassign $entry left right
    if {$left eq $port} {
      return [resolve $patch $right]
    }
  }
  return $port
}

# Objects are the patch gates and registers; each port links the objects that
# use it to fixed points: base nets, moved pins and constant ties.
proc plan {patch} {
  set objects {}
  set ports {}
  foreach entry [dict get $patch gate] {
    lassign $entry name master pins
    dict set objects $name [list gate $master]
    foreach {pin port} $pins {
      dict lappend ports [resolve $patch $port] [list $name $pin]
    }
  }
  foreach entry [dict get $patch register] {
    lassign $entry name rtl master gate pins
    dict set objects $name [list register SDFHx1_ASAP7_75t_R]
    foreach {pin port} $pins {
      dict lappend ports [resolve $patch $port] [list $name $pin]
    }
  }
  foreach entry [dict get $patch constant] {
    lassign $entry port value
    if {$value} {
      dict set objects const_$port [list gate CONST1]
      dict lappend ports $port [list const_$port Y]
    }
  }
  set fixed {}
  foreach entry [dict get $patch input] {
    lassign $entry port base
    set net [$::block findNet $base]
    if {$net eq "NULL"} {
      utl::error FLW 993 "patch input $port: no net $base in the layout"
    }
    set anchor [net_anchor $net]
    if {$anchor ne ""} {
      dict lappend fixed $port $anchor
    }
  }
  foreach entry [dict get $patch load] {
    lassign $entry port inst pin old
    set iterm [[$::block findInst $inst] findITerm $pin]
    set current [$iterm getNet]
    if {$old ne "" && ($current eq "NULL" || [$current getName] ne $old)} {
      utl::error FLW 994 "$inst/$pin is not on $old in the layout"
    }
    dict lappend fixed [resolve $patch $port] [pin_location $iterm]
  }
  list $objects $ports $fixed
}

# the mean of what each object's ports reach
proc mean_positions {objects neighbours position} {
  set next {}
  dict for {name object} $objects {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach item [expr {[dict exists $neighbours $name] ? [dict get $neighbours $name] : {}}] {
      lassign $item kind value
      set point [expr {$kind eq "object" ? [dict get $position $value] : $value}]
      incr sum_x [lindex $point 0]
      incr sum_y [lindex $point 1]
      incr count
    }
    dict set next $name [expr {$count ? [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]] : [dict get $position $name]}]
  }
  return $next
}

# positions, free spares and wiring of one variant; objects take their
# spares by the given slack, the worst first, or else the scarcest kind first
proc place_patch {patch {slacks {}}} {
  lassign [plan $patch] objects ports fixed
  set all_fixed {}
  dict for {port points} $fixed {
    lappend all_fixed {*}$points
  }
  set start [list [expr {round([::tcl::mathop::+ {*}[lmap p $all_fixed {lindex $p 0}]] / double([llength $all_fixed]))}] \
    [expr {round([::tcl::mathop::+ {*}[lmap p $all_fixed {lindex $p 1}]] / double([llength $all_fixed]))}]]
  set position {}
  dict for {name object} $objects {
    dict set position $name $start
  }

  # Each object moves to the mean of what its ports reach, until the
  # positions settle.
  set neighbours {}
  dict for {port users} $ports {
    foreach user $users {
      set name [lindex $user 0]
      foreach other $users {
        if {[lindex $other 0] ne $name} {
          dict lappend neighbours $name [list object [lindex $other 0]]
        }
      }
      if {[dict exists $fixed $port]} {
        foreach point [dict get $fixed $port] {
          dict lappend neighbours $name [list point $point]
        }
      }
    }
  }
  for {set round 0} {$round < 50} {incr round} {
    set position [mean_positions $objects $neighbours $position]
  }

  # In that order each object takes the free host nearest to its position,
  # and then all are placed again against the chosen cells.
  set pool $::free
  set order {}
  dict for {name object} $objects {
    lassign $object class master
    set hosts [expr {$class eq "register" ? [list $master {}] : [dict get $::bindings $master]}]
    set supply 0
    foreach {host binding} $hosts {
      if {[dict exists $pool $host]} {
        incr supply [llength [dict get $pool $host]]
      }
    }
    set rank [expr {[dict exists $slacks $name] ? [dict get $slacks $name] : $supply}]
    lappend order [list $name $rank $hosts]
  }
  set order [lsort -real -index 1 $order]
  set chosen {}
  for {set pass 0} {$pass < 3} {incr pass} {
    foreach item $order {
      lassign $item name rank hosts
      if {[dict exists $chosen $name]} {
        lassign [dict get $chosen $name] host inst binding
        dict lappend pool $host [list $inst [center $inst]]
        dict unset chosen $name
      }
      set target [dict get $position $name]
      set best ""
      foreach {host binding} $hosts {
        if {![dict exists $pool $host]} {
          continue
        }
        set index 0
        foreach cell [dict get $pool $host] {
          set length [distance $target [lindex $cell 1]]
          if {$best eq "" || $length < [lindex $best 0]} {
            set best [list $length $host $index $binding]
          }
          incr index
        }
      }
      if {$best eq ""} {
        return ""
      }
      lassign $best length host index binding
      set cell [lindex [dict get $pool $host] $index]
      dict set pool $host [lreplace [dict get $pool $host] $index $index]
      dict set chosen $name [list $host [lindex $cell 0] $binding]
      dict set position $name [lindex $cell 1]
    }
    # targets against the chosen cells for the next pass
    set targets [mean_positions $objects $neighbours $position]
    set position $targets
  }

  # wiring by half perimeter of each port's points
  set wiring 0.0
  dict for {port users} $ports {
    set points [expr {[dict exists $fixed $port] ? [dict get $fixed $port] : {}}]
    foreach user $users {
      lappend points [center [lindex [dict get $chosen [lindex $user 0]] 1]]
    }
    set xs [lmap p $points {lindex $p 0}]
    set ys [lmap p $points {lindex $p 1}]
    set wiring [expr {$wiring + ([::tcl::mathfunc::max {*}$xs] - [::tcl::mathfunc::min {*}$xs] \
      + [::tcl::mathfunc::max {*}$ys] - [::tcl::mathfunc::min {*}$ys]) / double($::dbu)}]
  }
  list $wiring $chosen $targets $objects
}

proc cluster_of {inst} {
  join [lrange [split [$inst getName] _] 0 1] _
}

# the edit of one variant
proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] $net
  }
}

# Spare cells are dont_touch, which would refuse the new connections, so the
# flag is lifted for each edit and set again.
proc move_pin {iterm net} {
  set inst [$iterm getInst]
  set keep [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  touch $net
  $inst setDoNotTouch $keep
}

proc port_net {port} {
  set port [resolve $::patch $port]
  if {![dict exists $::nets $port]} {
    foreach entry [dict get $::patch constant] {
      lassign $entry name value
      if {$name eq $port && !$value} {
        return ""
      }
    }
    dict set ::nets $port [odb::dbNet_create $::block eco_sweep_$port]
  }
  dict get $::nets $port
}

# A constant 0 is taken from the tie net nearest to its loads.
proc tie_net_near {point} {
  set best ""
  foreach entry $::tie_nets {
    lassign $entry net location
    set length [distance $point $location]
    if {$best eq "" || $length < [lindex $best 0]} {
      set best [list $length $net]
    }
  }
  lindex $best 1
}

proc connect_port {iterm port} {
  set net [port_net $port]
  if {$net eq ""} {
    set net [tie_net_near [pin_location $iterm]]
  }
  move_pin $iterm $net
}

proc apply_patch {patch chosen} {
  set ::patch $patch
  set ::nets {}
  set ::touched {}
  foreach entry [dict get $patch input] {
    lassign $entry port base
    dict set ::nets $port [$::block findNet $base]
  }
  foreach entry [dict get $patch register] {
    lassign $entry name rtl master gate pins
    set inst [lindex [dict get $chosen $name] 1]
    dict set ::nets [dict get $pins QN] [[$inst findITerm QN] getNet]
  }
  foreach entry [dict get $patch constant] {
    lassign $entry port value
    if {$value} {
      set inst [lindex [dict get $chosen const_$port] 1]
      set net [odb::dbNet_create $::block eco_sweep_$port]
      move_pin [$inst findITerm Y] $net
      dict set ::nets $port $net
    }
  }
  foreach entry [dict get $patch gate] {
    lassign $entry name master pins
    lassign [dict get $chosen $name] host inst binding
    dict for {spare_pin source} $binding {
      if {$source ne "0"} {
        connect_port [$inst findITerm $spare_pin] [dict get $pins $source]
      }
    }
    connect_port [$inst findITerm Y] [dict get $pins Y]
  }
  foreach entry [dict get $patch register] {
    lassign $entry name rtl master gate pins
    connect_port [[lindex [dict get $chosen $name] 1] findITerm D] [dict get $pins D]
  }
  foreach entry [dict get $patch load] {
    lassign $entry port inst pin old
    connect_port [[$::block findInst $inst] findITerm $pin] $port
  }
  foreach entry [dict get $patch rewire] {
    lassign $entry inst pin new old
    move_pin [[$::block findInst $inst] findITerm $pin] [$::block findNet $new]
  }
}

# worst setup slack at the slow corner on the paths through the used spares,
# and the slack at each object's output
proc patch_slack {chosen} {
  set through {}
  set ends {}
  set slacks {}
  dict for {name entry} $chosen {
    set inst [lindex $entry 1]
    set output [expr {[string match SDFH* [[$inst getMaster] getName]] ? "QN" : "Y"}]
    set pin [get_pins [$inst getName]/$output]
    lappend through $pin
    if {$output eq "QN"} {
      lappend ends [get_pins [$inst getName]/D]
    }
    set slack [get_property $pin slack_max]
    dict set slacks $name [expr {[string is double -strict $slack] ? $slack : 1e6}]
  }
  set paths [find_timing_paths -path_delay max -scenes slow -through $through -group_path_count 1]
  if {[llength $ends]} {
    lappend paths {*}[find_timing_paths -path_delay max -scenes slow -to $ends -group_path_count 1]
  }
  set worst ""
  foreach end $paths {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    set worst 1e6
  }
  list $worst $slacks
}

proc try_mapping {patch result} {
  begin_trial
  apply_patch $patch [lindex $result 1]
  estimate_parasitics -placement
  set timing [patch_slack [lindex $result 1]]
  end_trial -undo
  return $timing
}

# Each variant is mapped, wired in a trial and timed on estimated wires, then
# mapped again a few times, each time with the objects of the worst slack in
# the last mapping first. The mapping with the best setup slack is kept, the
# shorter wiring among those within a few ps.
set tie_spread 5.0
set critical_rounds 6
set candidates {}
set seen {}
foreach path $::env(ECO_PATCHES) {
  set patch [read_patch $path]
  if {$patch in $seen} {
    utl::info FLW 1004 "$path: the same as an earlier variant"
    continue
  }
  lappend seen $patch
  set result [place_patch $patch]
  if {$result eq ""} {
    utl::warn FLW 995 "$path: too few free spares"
    continue
  }
  for {set round 0} {$round <= $critical_rounds} {incr round} {
    lassign [try_mapping $patch $result] slack slacks
    lassign $result wiring chosen
    set clusters [lsort -unique [lmap {name entry} $chosen {cluster_of [lindex $entry 1]}]]
    utl::info FLW 996 [format "%s, mapping %d: setup slack %.1f ps on estimated wires, %.1f um of wiring by half perimeter, %d clusters" \
      $path $round $slack $wiring [llength $clusters]]
    lappend candidates [list $slack $wiring $path $patch $result]
    set result [place_patch $patch $slacks]
    if {[lindex $result 1] eq $chosen} {
      break
    }
  }
}
if {[llength $candidates] == 0} {
  utl::error FLW 997 "no patch variant fits the free spares"
}
set top [tcl::mathfunc::max {*}[lmap candidate $candidates {lindex $candidate 0}]]
set best ""
foreach candidate $candidates {
  if {[lindex $candidate 0] >= $top - $tie_spread && ($best eq "" || [lindex $candidate 1] < [lindex $best 1])} {
    set best $candidate
  }
}
lassign $best slack wiring path patch result
lassign $result wiring chosen targets objects
utl::info FLW 998 [format "applying %s, setup slack %.1f ps on estimated wires" $path $slack]

# assignment report
set used {}
set far 0.0
set total 0.0
dict for {name entry} $chosen {
  lassign $entry host inst binding
  set length [distance [dict get $targets $name] [center $inst]]
  set total [expr {$total + $length}]
  set far [expr {max($far, $length)}]
  dict incr used $host
  puts [format "spare %-28s %-22s for %-36s %5.1f um from its target" [$inst getName] $host $name $length]
}
dict for {host count} $used {
  puts [format "spares used %-24s %d" $host $count]
}
utl::info FLW 999 [format "%d spares used, %.1f um from their targets on average, %.1f um at most" \
  [dict size $chosen] [expr {$total / max(1, [dict size $chosen])}] $far]

# The spare flops keep their group clock, which equals the clock of the new
# registers only where these sit behind a group gate alone. The proof takes
# the groups for clocks of their own and pairs registers by name, so each
# used flop is listed with its register and the groups of both.
set groups {}
set spare_group {}
set file [open $::env(RESULTS_DIR)/scan_groups.txt]
foreach line [split [read $file] "\n"] {
  if {[regexp {^group (\d+) (\S+)} $line -> group gate]} {
    dict set groups $gate $group
  } elseif {[regexp {^sink (\d+) (spare_\S+)/CLK } $line -> group inst]} {
    dict set spare_group $inst $group
  }
}
close $file
set file [open $::env(RESULTS_DIR)/spare_registers.txt w]
foreach entry [dict get $patch register] {
  lassign $entry name rtl master gate pins
  set inst [lindex [dict get $chosen $name] 1]
  if {![dict exists $groups $gate]} {
    utl::error FLW 1003 "$rtl is clocked behind $gate, not behind a group gate as the spare flops are"
  }
  puts $file [list [$inst getName] $name $rtl [dict get $spare_group [$inst getName]] [dict get $groups $gate]]
  utl::info FLW 1000 "$rtl on [$inst getName]"
}
close $file

global_route -start_incremental
apply_patch $patch $chosen

# reroute the touched nets
set destroyed 0
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
utl::info FLW 1001 "[dict size $touched] nets touched, $destroyed of them had wires"
set file [open $::env(REPORTS_DIR)/spare_eco_nets.txt w]
puts $file [join [lsort [dict keys $touched]] "\n"]
close $file

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/spare_eco_drc.rpt -verbose 1
if {![design_is_routed]} {
  utl::error FLW 1002 "nets left unrouted after the ECO"
}
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
