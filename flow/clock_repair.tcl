set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Spare flops are kept out of the repairs from here on. The tree builder
# stops on a dont-touch sink, so they are marked only once it is built.
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# ungated nets of the four group subtrees, through tree buffers down to the
# registers and register clock gates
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

# late clock arrival at a pin, slow corner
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

# flops' mean arrival, ring flops apart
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
utl::info FLW 940 [format "flops' mean clock arrival %.1f ps at the slow corner" $target]

# SRAM clock branches
# Each SRAM clock pin is connected to an ungated net of the group gate that
# the RTL gives it, because the proofs compare the macro's clock with that
# gate. The branch has one buffer at the net's sink nearest to the macro, so
# that the tree gains only one input, and a second beside the clock pin.
#
# Candidate nets are ranked by the arrival at their nearest sink plus an
# estimate of the branch, about 50 ps and 0.3 ps a micron at the slow
# corner. The best five are connected in turn and timed, the one that brings
# the macro's pin closest to the flops' mean is kept, and each trial sets the
# estimate's offset for the next.
set master [$db findMaster BUFx12_ASAP7_75t_SL]
set branch_delay 50.0
set wire_delay 0.3
set added 0
foreach entry $::sram_clock_pins {
  lassign $entry name gate
  set sram [$block findInst $name]
  set pin [$sram findITerm clk]
  lassign [pin_centre $pin] pin_x pin_y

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
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED

  set tap [odb::dbInst_create $block $master "clkbuf_sram_${added}_tap"]
  set tap_net [odb::dbNet_create $block "clknet_sram_${added}_tap"]
  $tap_net setSigType CLOCK
  [$tap findITerm Y] connect $tap_net
  [$buffer findITerm A] connect $tap_net
  $tap setPlacementStatus PLACED
  set tap_input [$tap findITerm A]

  set candidates {}
  foreach candidate [dict get $ungated $gate] {
    set nearest ""
    foreach iterm [$candidate getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [pin_centre $iterm] sink_x sink_y
        set distance [expr {abs($sink_x - $pin_x) + abs($sink_y - $pin_y)}]
        if {$nearest eq "" || $distance < $nearest} {
          set nearest $distance
          set sink $iterm
        }
      }
    }
    if {$nearest ne ""} {
      set time [arrival [pin_name $sink]]
      if {$time ne ""} {
        lappend candidates [list $candidate $sink [expr {$nearest / double($dbu)}] $time]
      }
    }
  }

  set best ""
  for {set trial 0} {$trial < 5 && [llength $candidates]} {incr trial} {
    set ranked [lsort -real -index 0 [lmap candidate $candidates {
      lassign $candidate candidate_net sink distance time
      list [expr {abs($time + $branch_delay + $wire_delay * $distance - $target)}] $candidate
    }]]
    set candidates [lmap entry [lrange $ranked 1 end] {lindex $entry 1}]
    lassign [lindex $ranked 0 1] candidate_net sink distance time

    $tap setLocation {*}[pin_centre $sink]
    $tap_input connect $candidate_net
    estimate_parasitics -placement
    set pin_time [arrival [pin_name $pin]]
    $tap_input disconnect
    if {$pin_time eq ""} {
      continue
    }
    set branch_delay [expr {$pin_time - $time - $wire_delay * $distance}]
    if {$best eq "" || abs($pin_time - $target) < abs($best_time - $target)} {
      set best $candidate_net
      set best_sink $sink
      set best_time $pin_time
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 943 "no clock arrival at $name from any net of $gate"
  }

  $tap setLocation {*}[pin_centre $best_sink]
  $tap_input connect $best
  utl::info FLW 941 [format "%s clock from %s, %.1f um away, %.1f ps at the pin, %+.1f ps from the mean" \
    $name [$best getName] $best_distance $best_time [expr {$best_time - $target}]]
  incr added
}
global_connect

estimate_parasitics -placement
set pin_times [lmap entry $::sram_clock_pins {arrival "[string map {\\ ""} [lindex $entry 0]]/clk"}]
utl::info FLW 944 [format "SRAM clock pins at %.1f to %.1f ps, flops' mean %.1f ps" \
  [tcl::mathfunc::min {*}$pin_times] [tcl::mathfunc::max {*}$pin_times] $target]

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
