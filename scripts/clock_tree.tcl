source [file dirname [info script]]/read_design.tcl

set corner $::env(CLOCK_CORNER)
set mode $::env(CLOCK_MODE)
set skew_limit 80.0
set insertion_limit 350.0
set slot_limit 100.0
set slot_pitch 1250.0
set leaf_limit 64

read_corner_libraries $corner
read_layout $::env(CLOCK_DEF)
read_sdc constraints/mie_$mode.sdc
set_propagated_clock [all_clocks]

# A clock gate whose enable or test enable is held at one passes no rising
# edge in this timer, so the mode's case analysis comes off test_mode and
# scan_en. The ring registers then see both clocks through the test clock
# mux, so func leaves them out and shift drops clk_ring, which no register
# takes in test mode.
unset_case_analysis [get_ports {test_mode scan_en}]
if {$mode eq "shift"} {
  delete_clock [get_clocks clk_ring]
}

# Skew and insertion are figures of the tree itself, so the derates for
# on-chip variation come off.
set_timing_derate -early 1.0
set_timing_derate -late 1.0
puts "clock: $mode at $corner, parasitics [layout_parasitics [env_or CLOCK_SPEF {}]]"
sta::find_timing 1

# register clock pins of a clock, without the clock gates and without the
# registers of a second clock
proc register_clock_pins {clock {without {}}} {
  set skip {}
  if {$without ne ""} {
    foreach pin [all_registers -clock_pins -clock [get_clocks $without]] {
      dict set skip [get_full_name $pin] 1
    }
  }
  set pins {}
  foreach pin [all_registers -clock_pins -clock [get_clocks $clock]] {
    if {![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]
        && ![dict exists $skip [get_full_name $pin]]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    check_fault "no clock arrival at [get_full_name $pin]"
    return 0.0
  }
  return $value
}

# A built tree ends in leaf nets of a cluster's size, while the placed design
# has one net from each group gate to thousands of sinks.
set widest 0
set widest_net ""
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK" && [$net getSigType] ne "SIGNAL"} continue
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {CLK clk}} {
      incr sinks
    }
  }
  if {$sinks > $widest} {
    set widest $sinks
    set widest_net [$net getName]
  }
}
if {$widest > $leaf_limit} {
  check_fault "no finished clock tree: $widest_net drives $widest clock pins, a leaf of a built tree at most $leaf_limit"
}

switch $mode {
  func {
    set pins [register_clock_pins clk_core clk_ring]
    if {![llength $pins]} {
      check_fault "no register takes clk_core"
    }
    set earliest 1e9
    set latest -1e9
    set flop_times {}
    foreach pin $pins {
      set time [arrival $pin]
      if {$time < $earliest} {
        set earliest $time
        set first [get_full_name $pin]
      }
      if {$time > $latest} {
        set latest $time
        set last [get_full_name $pin]
      }
      if {[string match SDFH* [get_property [get_cells -of_objects $pin] ref_name]]} {
        lappend flop_times $time
      }
    }
    set skew [expr {$latest - $earliest}]
    puts [format "clock: %s %s insertion %.1f to %.1f ps over %d register clock pins, skew %.1f ps" \
      $mode $corner $earliest $latest [llength $pins] $skew]
    puts "clock: earliest $first, latest $last"
    if {[llength $flop_times]} {
      set flop_low [tcl::mathfunc::min {*}$flop_times]
      set flop_high [tcl::mathfunc::max {*}$flop_times]
      puts [format "clock: flops alone %.1f to %.1f ps, skew %.1f ps" $flop_low $flop_high [expr {$flop_high - $flop_low}]]
    }
    report_clock_skew -digits 1
    if {$latest > $insertion_limit} {
      check_fault [format "insertion %.1f ps at %s is over %.0f ps" $latest $corner $insertion_limit]
    }
    if {$skew > $skew_limit} {
      check_fault [format "skew %.1f ps at %s is over %.0f ps" $skew $corner $skew_limit]
    }
  }
  shift {
    # Each group edge is held against its slot, g times 1.25 ns after group
    # 0, from the mean arrival of all four groups.
    set edges {}
    set total 0.0
    set count 0
    for {set group 0} {$group < 4} {incr group} {
      set pins [register_clock_pins clk_grp$group]
      if {![llength $pins]} {
        check_fault "no register takes clk_grp$group"
      }
      foreach pin $pins {
        set offset [expr {[arrival $pin] - $group * $slot_pitch}]
        dict lappend edges $group [list $offset [get_full_name $pin]]
        set total [expr {$total + $offset}]
        incr count
      }
    }
    if {!$count} {
      puts "clock check ($mode, $corner): cannot run"
      exit 1
    }
    set reference [expr {$total / $count}]
    puts [format "clock: %s %s slot reference %.1f ps after the clk_core edge, %d register clock pins" \
      $mode $corner $reference $count]
    dict for {group entries} $edges {
      set sorted [lsort -real -index 0 $entries]
      lassign [lindex $sorted 0] low low_pin
      lassign [lindex $sorted end] high high_pin
      set worst [expr {max($high - $reference, $reference - $low)}]
      puts [format "clock: clk_grp%d slot %.2f ns, edge %+.1f to %+.1f ps from it over %d pins" \
        $group [expr {$group * $slot_pitch / 1000.0}] [expr {$low - $reference}] [expr {$high - $reference}] \
        [llength $entries]]
      if {$worst > $slot_limit} {
        set pin [expr {$high - $reference > $reference - $low ? $high_pin : $low_pin}]
        check_fault [format "clk_grp%d lands %.1f ps from its slot at %s (%s)" $group $worst $corner $pin]
      }
    }
  }
  default {
    check_fault "unknown mode $mode"
  }
}

if {$check_faults} {
  puts "clock check ($mode, $corner): $check_faults faults"
  exit 1
}
puts "clock check ($mode, $corner): passed"
