set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Ungated nets of the four group subtrees: the group gates' outputs and the
# nets behind tree buffers on them, down to the registers and register
# clock gates.
set gates {}
foreach inst [$block getInsts] {
  if {[regexp {^u_test\.g_group\\?\[[0-3]\\?\]\.u_gate\.u_icg$} [$inst getName]]} {
    lappend gates $inst
  }
}
set front [lmap gate $gates {[$gate findITerm GCLK] getNet}]
set ungated {}
while {[llength $front]} {
  set net [lindex $front 0]
  set front [lrange $front 1 end]
  lappend ungated $net
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      lappend front [[$inst findITerm Y] getNet]
    }
  }
}

# phase counter on the trunk beside the group gates
set trunk_net [[[lindex $gates 0] findITerm CLK] getNet]
foreach name $::phase_clock_pins {
  [[$block findInst $name] findITerm CLK] connect $trunk_net
}

# Each SRAM clock pin hangs on the nearest ungated net through a buffer of
# its own beside the macro, which stands in for the clock gate and buffers
# that the registers around it sit behind.
set master [$db findMaster BUFx4_ASAP7_75t_SL]
set added 0
foreach name $::sram_clock_pins {
  set sram [$block findInst $name]
  set pin [$sram findITerm clk]
  lassign [pin_centre $pin] pin_x pin_y
  set best ""
  set best_distance 0
  foreach net $ungated {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      lassign [pin_centre $iterm] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }

  set box [$sram getBBox]
  set gap [expr {3 * $dbu}]
  if {$pin_x > ([$box xMin] + [$box xMax]) / 2} {
    set x [expr {[$box xMax] + $gap}]
  } else {
    set x [expr {[$box xMin] - $gap - [$master getWidth]}]
  }
  set buffer [odb::dbInst_create $block $master "clkbuf_sram_$added"]
  set net [odb::dbNet_create $block "clknet_sram_$added"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $best
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
  utl::info FLW 941 [format "%s clock from %s, %.1f um away" $name [$best getName] [expr {$best_distance / double($dbu)}]]
  incr added
}
global_connect

# Port budgets follow the built tree, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(MIE_FLOW_SDC)
estimate_parasitics -placement
report_clock_skew -digits 1
report_clock_latency -digits 1

# setup margin for the routes to come
repair_timing_helper -setup_margin 20
detailed_placement
check_placement -verbose
