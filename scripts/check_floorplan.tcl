set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram7_64x256.lef
read_def $::env(PLACED_DEF)

set faults 0
proc fault {text} {
  incr ::faults
  puts "FAULT: $text"
}
proc note {text} {
  puts "check: $text"
}

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um {value} {
  expr {$value / $::dbu}
}
set die_width [um [expr {[$die xMax] - [$die xMin]}]]
set die_height [um [expr {[$die yMax] - [$die yMin]}]]
set core_lx [um [$core xMin]]
set core_ly [um [$core yMin]]
set core_ux [um [$core xMax]]
set core_uy [um [$core yMax]]
set core_width [expr {$core_ux - $core_lx}]
set core_height [expr {$core_uy - $core_ly}]

# flow settings
set config [open $::env(FLOW_CONFIG)]
set settings {}
foreach line [split [read $config] "\n"] {
  if {[regexp {^export\s+(\w+)\s*\??=\s*(.*)$} $line -> name value]} {
    dict set settings $name [string trim $value]
  }
}
close $config
foreach {name wanted} {MIN_ROUTING_LAYER M2 MAX_ROUTING_LAYER M7} {
  if {![dict exists $settings $name] || [dict get $settings $name] ne $wanted} {
    fault "flow setting $name is not $wanted"
  }
}
foreach name {DIE_AREA CORE_AREA} {
  if {![dict exists $settings $name]} {
    fault "the flow sets no explicit $name"
  }
}
if {[dict exists $settings CORE_AREA]} {
  set wanted [lmap value [dict get $settings CORE_AREA] {expr {round($value * 1000)}}]
  set actual [lmap value [list $core_lx $core_ly $core_ux $core_uy] {expr {round($value * 1000)}}]
  if {$wanted ne $actual} {
    fault "core $actual differs from CORE_AREA $wanted (nm)"
  }
}

# outline and utilization
set aspect [expr {$core_width / $core_height}]
note [format "core %.2f x %.2f um, aspect %.3f" $core_width $core_height $aspect]
if {abs($aspect - 1.5) > 0.03} {
  fault [format "core aspect %.3f is not 3:2" $aspect]
}
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE"} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
note [format "cells %.0f um2, macros %.0f um2, utilization %.1f%%" $cell_area $macro_area [expr {100 * $utilization}]]

# The outline was sized for 53% at the first scan netlist. Placement repair
# and the port buffers may add up to 12 points.
if {$utilization < 0.52 || $utilization > 0.65} {
  fault [format "utilization %.1f%% is outside 52%% to 65%%" [expr {100 * $utilization}]]
}

# macros
# The region table is mirrored in three columns of 3, 3 and 2 in the west
# strip, and the staging SRAMs lie on the south edge, never turned.
set columns {}
foreach inst $macros {
  set master [[$inst getMaster] getName]
  set box [$inst getBBox]
  set orient [$inst getOrient]
  set name [$inst getName]
  switch $master {
    fakeram_256x64 {
      if {$orient ne "MY"} {
        fault "$name is $orient, not MY"
      }
      if {[um [$box xMax]] > $core_lx + 0.35 * $core_width} {
        fault "$name lies outside the west strip"
      }
      dict incr columns [$box xMin]
    }
    fakeram7_64x256 {
      if {$orient ni {R0 MY}} {
        fault "$name is $orient, not R0 or MY"
      }
      if {abs([um [$box yMin]] - $core_ly) > 0.5} {
        fault "$name is not on the south edge"
      }
      set centre [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
      if {$centre < $core_lx + 0.35 * $core_width || $centre > $core_ux - 0.15 * $core_width} {
        fault "$name is not under the MAC core"
      }
    }
    default {
      fault "unexpected macro $master at $name"
    }
  }
}
set counts [lsort -integer -decreasing [dict values $columns]]
if {$counts ne {3 3 2}} {
  fault "region table columns hold $counts SRAMs, not 3, 3 and 2"
}

# nothing on the way from the NE corner to the centre
set corner_x $core_ux
set corner_y $core_uy
set centre_x [expr {($core_lx + $core_ux) / 2}]
set centre_y [expr {($core_ly + $core_uy) / 2}]
foreach inst $macros {
  set box [$inst getBBox]
  for {set step 0} {$step <= 200} {incr step} {
    set x [expr {$corner_x + ($centre_x - $corner_x) * $step / 200.0}]
    set y [expr {$corner_y + ($centre_y - $corner_y) * $step / 200.0}]
    if {$x > [um [$box xMin]] && $x < [um [$box xMax]] && $y > [um [$box yMin]] && $y < [um [$box yMax]]} {
      fault "[$inst getName] lies on the path from the NE corner to the centre"
      break
    }
  }
}

# no standard cell within the row halo of a macro
set halo_x [dict get $settings MACRO_ROWS_HALO_X]
set halo_y [dict get $settings MACRO_ROWS_HALO_Y]
set intruders 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[um [$box xMax]] > [um [$keep xMin]] - $halo_x + 0.01 && [um [$box xMin]] < [um [$keep xMax]] + $halo_x - 0.01
        && [um [$box yMax]] > [um [$keep yMin]] - $halo_y + 0.01 && [um [$box yMin]] < [um [$keep yMax]] + $halo_y - 0.01} {
      incr intruders
      if {$intruders <= 5} {
        fault "[$inst getName] lies in the keep-out of [$macro getName]"
      }
    }
  }
}
if {$intruders > 5} {
  fault "[expr {$intruders - 5}] more cells in macro keep-outs"
}

# pin side, place along the side and layer
proc side_of {bterm} {
  set box [$bterm getBBox]
  set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
  set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]
  set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
  set side unplaced
  if {[um [$box xMin]] <= [um [$::die xMin]] + 0.001} {
    set side west
  } elseif {[um [$box xMax]] >= [um [$::die xMax]] - 0.001} {
    set side east
  } elseif {[um [$box yMin]] <= [um [$::die yMin]] + 0.001} {
    set side south
  } elseif {[um [$box yMax]] >= [um [$::die yMax]] - 0.001} {
    set side north
  }
  list $side $x $y $layer
}
set wanted_side {
  mc_* south ee_* north ring_* west irq_* west clk_ring west rst_ring_n west
  clk_core north rst_core_n east test_mode east scan_* east
}
set along {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  lassign [side_of $bterm] side x y layer
  set expected ""
  foreach {pattern edge} $wanted_side {
    if {[string match $pattern $name]} {
      set expected $edge
      break
    }
  }
  if {$side ne $expected} {
    fault "pin $name is on the $side side, not the $expected"
  }
  if {[regexp {^M([0-9]+)$} $layer -> level] && $level > 7} {
    fault "pin $name is on $layer, above M7"
  }
  regexp {^(mc_rd|mc_rf|mc_wr|ee_rd|ee_wr)_} $name -> bus
  if {[info exists bus]} {
    dict lappend along $bus $x
    unset bus
  }
  if {$name eq "clk_core" && ($x < $die_width - 0.05 * $die_width)} {
    fault "clk_core is not at the NE corner"
  }
  if {$name eq "rst_core_n" && $y < 0.9 * $die_height} {
    fault "rst_core_n is not beside clk_core"
  }
}
proc extent {values} {
  list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}
lassign [extent [dict get $along mc_rd]] rd_low rd_high
lassign [extent [dict get $along mc_rf]] rf_low rf_high
lassign [extent [dict get $along mc_wr]] wr_low wr_high
if {!($rd_high < $rf_low && $rf_high < $wr_low)} {
  fault "south pins are not mc_rd, mc_rf, mc_wr from west to east"
}
lassign [extent [dict get $along ee_rd]] low high
if {$high > $die_width / 2} {
  fault "ee_rd pins reach past the middle of the north edge"
}
lassign [extent [dict get $along ee_wr]] low high
if {$low < $die_width / 2} {
  fault "ee_wr pins reach past the middle of the north edge"
}

# M8 and M9 carry the supply mesh alone
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  foreach wire [$net getSWires] {
    foreach shape [$wire getWires] {
      if {[$shape getTechLayer] ne "NULL" && [[$shape getTechLayer] getName] in {M8 M9}} {
        fault "signal net [$net getName] has a wire on [[$shape getTechLayer] getName]"
      }
    }
  }
}

# scan chains of equal length, each in one group, stitched as written
proc plain {name} {
  string map {\\ ""} $name
}
set by_name {}
foreach inst [$block getInsts] {
  dict set by_name [plain [$inst getName]] $inst
}
proc driver_through_buffers {net} {
  for {set level 0} {$level < 8} {incr level} {
    if {$net eq "NULL"} {
      return ""
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [list port [lindex [$net getBTerms] 0]]
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return [list pin $driver]
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}
proc clock_gate_of {flop} {
  set net [[$flop findITerm CLK] getNet]
  for {set level 0} {$level < 6} {incr level} {
    lassign [driver_through_buffers $net] kind driver
    if {$kind ne "pin"} {
      return ""
    }
    set inst [$driver getInst]
    if {[dict exists $::gate_group [$inst getName]]} {
      return $inst
    }
    set next ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set source [driver_through_buffers [$iterm getNet]]
        if {[lindex $source 0] eq "pin" && [dict exists $::gate_group [[[lindex $source 1] getInst] getName]]} {
          return [[lindex $source 1] getInst]
        }
        if {[string match ICG* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
          set next [$iterm getNet]
        }
      }
    }
    if {$next eq ""} {
      return ""
    }
    set net $next
  }
  return ""
}

set gate_group {}
set trunk {}
set group_file [open $::env(SCAN_GROUPS)]
foreach line [split [read $group_file] "\n"] {
  if {[regexp {^group (\d+) (\S+) (\d+)} $line -> group gate count]} {
    dict set gate_group [[dict get $by_name $gate] getName] $group
  } elseif {[regexp {^trunk (\S+)} $line -> flop]} {
    dict set trunk $flop 1
  }
}
close $group_file
if {[dict size $gate_group] != 4} {
  fault "the group file names [dict size $gate_group] group gates, not 4"
}

set chains {}
set chain_file [open $::env(SCAN_CHAINS)]
foreach line [split [read $chain_file] "\n"] {
  if {[regexp {^chain (\d+) (\d+) \S+ (\S+) (\S+) (\d+)} $line -> chain group input output length]} {
    dict set chains $chain [dict create group $group input $input output $output flops {}]
  } elseif {[regexp {^\s+(\S+) (true|inverted)} $line -> flop]} {
    dict set chains $chain flops [concat [dict get $chains $chain flops] [list $flop]]
  }
}
close $chain_file
if {[dict size $chains] != 16} {
  fault "[dict size $chains] chains, not 16"
}

set lengths {}
set group_count {}
set chained {}
dict for {chain record} $chains {
  set flops [dict get $record flops]
  lappend lengths [llength $flops]
  dict incr group_count [dict get $record group] [llength $flops]
  set previous [list port [$block findBTerm [dict get $record input]]]
  foreach name $flops {
    if {![dict exists $by_name $name]} {
      fault "chain $chain names $name, which the design lacks"
      break
    }
    set flop [dict get $by_name $name]
    dict set chained $name $chain
    set gate [clock_gate_of $flop]
    if {$gate eq "" || [dict get $gate_group [$gate getName]] != [dict get $record group]} {
      fault "$name in chain $chain is not clocked by group [dict get $record group]"
    }
    set source [driver_through_buffers [[$flop findITerm SI] getNet]]
    if {$source ne $previous} {
      fault "$name in chain $chain does not take SI from the flop or port before it"
    }
    set previous [list pin [$flop findITerm QN]]
  }
  set output [$block findBTerm [dict get $record output]]
  if {[driver_through_buffers [$output getNet]] ne $previous} {
    fault "[dict get $record output] is not driven by the end of chain $chain"
  }
}
# A chain that ends on a synchronizer's first stage makes the scan path part
# of the crossing.
proc domain_of {flop} {
  lassign [driver_through_buffers [[$flop findITerm CLK] getNet]] kind driver
  if {$kind eq "pin" && ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
    return ring
  }
  return core
}
dict for {chain record} $chains {
  set last [dict get $by_name [lindex [dict get $record flops] end]]
  set net [[$last findITerm D] getNet]
  for {set level 0} {$level < 3} {incr level} {
    if {[llength [$net getBTerms]]} {
      fault "chain $chain ends on [$last getName], which samples an input port"
      break
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      if {[domain_of $inst] ne [domain_of $last]} {
        fault "chain $chain ends on [$last getName], the first stage of a synchronizer"
      }
      break
    }
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} break
    set net [[$inst findITerm A] getNet]
  }
}

lassign [extent $lengths] shortest longest
note "16 chains of $shortest to $longest flops, groups of [join [dict values $group_count] {, }]"
if {$longest - $shortest > 1} {
  fault "chain lengths differ by more than one flop"
}
lassign [extent [dict values $group_count]] smallest largest
if {$largest - $smallest > 4} {
  fault "groups differ by more than four flops"
}
set missing 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set name [plain [$inst getName]]
    if {![dict exists $chained $name] && ![dict exists $trunk $name]} {
      incr missing
    }
  } elseif {[regexp {^(DFF|DHL|DLL)} [[$inst getMaster] getName]]} {
    fault "[$inst getName] is no scan flop"
  }
}
if {$missing} {
  fault "$missing scan flops are on no chain"
}

# scan_en reaches the flops through a buffer tree
set level_nets [list [[$block findBTerm scan_en] getNet]]
set widest 0
set enables 0
set depth 0
while {[llength $level_nets]} {
  set next {}
  foreach net $level_nets {
    set fanout 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      incr fanout
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        lappend next [[$inst findITerm Y] getNet]
      } elseif {[[$iterm getMTerm] getName] eq "SE"} {
        incr enables
      }
    }
    set widest [expr {max($widest, $fanout)}]
  }
  set level_nets $next
  incr depth
}
note "scan_en reaches $enables scan enables through $depth levels, at most $widest loads a net"
if {$widest > 64} {
  fault "a net of the scan_en tree drives $widest loads"
}

# spare cells
# Clusters of fixed spare cells, every standard cell within 25 um of one,
# about 1% and at most 2% of the cells. Gate inputs are tied and outputs
# open, and flops take only a clock, scan_en and their chain. A DEF keeps no
# dont-touch mark, so the flow's own log shows that one.
set spare_reach 25.0
set clusters {}
set logic {}
set spare_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  if {![regexp {^(spare_[0-9]+)_} $name -> cluster]} {
    lappend logic [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    continue
  }
  incr spare_count
  if {[$inst getPlacementStatus] ne "FIRM"} {
    fault "spare $name is [$inst getPlacementStatus], not fixed"
  }
  set is_flop [string match SDFH* [$master getName]]
  set is_tie [string match TIE* [$master getName]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isInputSignal] && !($is_flop && $pin in {CLK SE SI})} {
      set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
      if {$driver eq "NULL" || ![string match TIE* [[[$driver getInst] getMaster] getName]]} {
        fault "spare input $name/$pin is not tied"
      }
    }
    if {[$iterm isOutputSignal] && !$is_flop && !$is_tie && $net ne "NULL"} {
      fault "spare output $name/$pin drives [$net getName]"
    }
  }
  if {[dict exists $clusters $cluster]} {
    lassign [dict get $clusters $cluster] lx ly hx hy
    dict set clusters $cluster [list [expr {min($lx, [$box xMin])}] [expr {min($ly, [$box yMin])}] \
      [expr {max($hx, [$box xMax])}] [expr {max($hy, [$box yMax])}]]
  } else {
    dict set clusters $cluster [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set farthest 0.0
set far 0
foreach cell $logic {
  lassign $cell x y
  set nearest 1e9
  dict for {cluster box} $clusters {
    lassign $box lx ly hx hy
    set dx [expr {max(0, max($lx - $x, $x - $hx))}]
    set dy [expr {max(0, max($ly - $y, $y - $hy))}]
    set nearest [expr {min($nearest, hypot($dx, $dy) / $dbu)}]
  }
  set farthest [expr {max($farthest, $nearest)}]
  if {$nearest > $spare_reach} {
    incr far
  }
}
set spare_share [expr {[llength $logic] ? 100.0 * $spare_count / [llength $logic] : 0}]
note [format "%d spare cells in %d clusters, %.2f%% of %d cells, every cell within %.1f um of a cluster" \
  $spare_count [dict size $clusters] $spare_share [llength $logic] $farthest]
if {$far} {
  fault [format "%d cells lie over %.0f um from a spare cluster, the farthest %.1f um" $far $spare_reach $farthest]
}
if {$spare_share < 0.8 || $spare_share > 2.0} {
  fault [format "spare cells are %.2f%% of the cells, not about 1%% and at most 2%%" $spare_share]
}

if {$faults} {
  puts "floorplan check: $faults faults"
  exit 1
}
puts "floorplan check: passed"
