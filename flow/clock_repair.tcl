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
set ungated {}
foreach gate $gates {
  set front [list [[$gate findITerm GCLK] getNet]]
  while {[llength $front]} {
    set net [lindex $front 0]
    set front [lrange $front 1 end]
    dict lappend ungated [$gate getName] $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        lappend front [[$inst findITerm Y] getNet]
      }
    }
  }
}

# Each SRAM clock pin hangs on an ungated net of its own group gate through
# a buffer of its own beside the macro. Of the nearest sinks on those nets,
# the one whose arrival plus a buffer comes closest to the flops' mean at
# the slow corner takes it, so the macro is clocked with the registers. The
# gate stays that of the RTL, which the proofs compare the macro's clock to.
proc arrival {pin_name} {
  with_output_to_variable text {report_arrival -scene slow -digits 3 [get_pins $pin_name]}
  if {[regexp {\(clk_core \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
    return $late
  }
  return ""
}
proc pin_name {iterm} {
  return "[string map {\\ ""} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
}

set times {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![string match u_ring.* [$inst getName]]} {
    set time [arrival [pin_name [$inst findITerm CLK]]]
    if {$time ne ""} {
      lappend times $time
    }
  }
}
set target [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
set buffer_delay 25.0
utl::info FLW 940 [format "flops' mean clock arrival %.1f ps at the slow corner" $target]

set master [$db findMaster BUFx4_ASAP7_75t_SL]
set added 0
foreach entry $::sram_clock_pins {
  lassign $entry name gate
  set sram [$block findInst $name]
  set pin [$sram findITerm clk]
  lassign [pin_centre $pin] pin_x pin_y
  set near {}
  foreach net [dict get $ungated $gate] {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [pin_centre $iterm] x y
        lappend near [list [expr {abs($x - $pin_x) + abs($y - $pin_y)}] $iterm]
      }
    }
  }
  set best ""
  foreach candidate [lrange [lsort -real -index 0 $near] 0 39] {
    lassign $candidate distance iterm
    set time [arrival [pin_name $iterm]]
    if {$time eq ""} {
      continue
    }
    set miss [expr {abs($time + $buffer_delay - $target)}]
    if {$best eq "" || $miss < $best_miss} {
      set best [$iterm getNet]
      set best_miss $miss
      set best_distance $distance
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
  utl::info FLW 941 [format "%s clock from %s, %.1f um away, %.1f ps off the mean" $name [$best getName] \
    [expr {$best_distance / double($dbu)}] $best_miss]
  incr added
}
global_connect

# Every input that switches gets a buffer of its own, which the repairs
# keep. rst_core_n had lost its buffer to the reset logic behind it.
set_opt_config -keep_port_buffers 1
set clock_ports {clk_core clk_ring}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND} || [$bterm getName] in $clock_ports} {
    continue
  }
  set cells [lmap iterm [$net getITerms] {[[$iterm getInst] getMaster] getName}]
  if {[llength $cells] == 1 && [string match BUF* [lindex $cells 0]]} {
    continue
  }
  if {![llength $cells]} {
    continue
  }
  set name [string map {[ _ ] _} [$bterm getName]]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [$net getName] -buffer_name port_$name -net_name port_$name
  utl::info FLW 942 "[$bterm getName] buffered"
}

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
