source [file dirname [info script]]/read_design.tcl

set case $::env(IR_CASE)
set out $::env(IR_OUT)
set limit_pct 3.0
# The block keeps a tenth of the specification's 3% for the package and the
# chip's bumps.
set target_pct 2.7
file mkdir $out

# The drop is judged at the typical corner, as the sign-off drop check does.
read_corner_libraries typical
read_layout $::env(IR_DEF)
set supply 0.7
source flow/layer_rc.tcl
switch $case {
  full {
    read_sdc constraints/mie_func.sdc
  }
  shift {
    read_sdc constraints/mie_shift.sdc
  }
  default {
    check_fault "unknown case $case"
    exit 1
  }
}
puts "ir: parasitics [layout_parasitics [env_or IR_SPEF {}]]"

# Generated clocks get their periods once the timing is found.
sta::find_timing 1

set flops [get_cells -filter "ref_name =~ SDFH*"]
set flop_outputs [get_pins -of_objects $flops -filter "direction == output"]
set macro_cells [get_cells -filter "ref_name =~ fakeram*"]
set macro_outputs [get_pins -of_objects $macro_cells -filter "direction == output"]
set cells [get_cells -filter "ref_name !~ fakeram*"]
set cell_outputs [get_pins -of_objects [get_cells -filter "ref_name !~ fakeram* && ref_name !~ SDFH*"] \
  -filter "direction == output"]
set data_inputs [get_ports -filter "direction == input" {mc_* ee_* ring_in_*}]
set static_inputs [get_ports {rst_core_n rst_ring_n test_mode scan_en ring_node_id*}]
if {![llength $flops] || ![llength $macro_cells]} {
  check_fault "no scan flops or no SRAMs in the layout"
  exit 1
}

# Activity in toggles a cycle of the named clock. It goes in as a density
# per picosecond, because the timer takes a generated clock's activity
# against its master's period.
proc set_toggles {kind objects activity clock} {
  set period [get_property [get_clocks $clock] period]
  if {![string is double -strict $period] || $period <= 0} {
    check_fault "clock $clock has no period"
    exit 1
  }
  set_power_activity $kind $objects -density [expr {$activity / $period}] -duty 0.5
}

# cell power without the SRAMs, which get their own figures below
proc cell_power {} {
  set figures [sta::design_power [sta::cmd_scene]]
  expr {[lindex $figures 3] - [lindex $figures 19]}
}

# The timer's transition density adds up the rates at an XOR's inputs as if
# they switched apart, which piles up in the MAC's parity trees. A net of
# synchronous logic changes at most once a cycle, and half the time on random
# data, so no net is given more than half a toggle a cycle of clk_core.
proc hold_to_cycle_rate {} {
  set cap [expr {0.5 / [get_property [get_clocks clk_core] period]}]
  set over {}
  foreach pin $::cell_outputs {
    lassign [get_property $pin activity] density duty origin
    if {$origin eq "propagated" && 1e-12 * $density > $cap} {
      lappend over $pin
    }
  }
  # All at once, since every new activity sends the timer round again.
  if {[llength $over]} {
    set_power_activity -pins $over -density $cap -duty 0.5
  }
  return [llength $over]
}

# At full load one line enters the MAC every four cycles and both pipeline
# stages take a new state every cycle, so a MAC register toggles half the
# time, and every register and bus bit on the line's path a quarter of
# that. Keys, the ring, the fault log and the resets hold still.
proc full_load_activity {} {
  foreach pin $::flop_outputs {
    set name [get_full_name $pin]
    if {[string match u_mac.* $name]} {
      set activity 0.5
    } elseif {[regexp {^u_(keys|ring|fault|core_reset|ring_reset|test)[.]} $name]} {
      set activity 0.0
    } else {
      set activity 0.125
    }
    set_toggles -pins $pin $activity clk_core
  }
  set_toggles -pins $::macro_outputs 0.125 clk_core
  set_toggles -input_ports $::data_inputs 0.125 clk_core
  set_toggles -input_ports $::static_inputs 0.0 clk_core
  set_toggles -input_ports [get_ports scan_in*] 0.0 clk_core
}

# Power of each instance in a simulation of the final netlist, as the
# sign-off power check writes it (IR_POWER_TABLE). Rows must name exactly the
# layout's instances and masters. The table's names carry no escapes.
proc read_power_table {path} {
  if {$path eq "" || ![file readable $path] || ![file size $path]} {
    puts "FAULT: no power table in '$path'"
    puts "check: cannot run"
    exit 1
  }
  set file [open $path]
  gets $file header
  if {$header ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
    puts "FAULT: $path has no instance power header"
    puts "check: cannot run"
    exit 1
  }
  set table [dict create]
  while {[gets $file line] >= 0} {
    set fields [split $line \t]
    if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
      puts "FAULT: unparsed line in $path: $line"
      puts "check: cannot run"
      exit 1
    }
    dict set table [lindex $fields 0] [list [lindex $fields 1] [lindex $fields 5]]
  }
  close $file

  set watts [dict create]
  set missing 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set plain [string map {\\ {}} $name]
    if {![dict exists $table $plain]} {
      incr missing
      continue
    }
    lassign [dict get $table $plain] master power
    if {$master ne [[$inst getMaster] getName]} {
      puts "FAULT: $path gives $plain as $master, the layout as [[$inst getMaster] getName]"
      puts "check: cannot run"
      exit 1
    }
    dict set watts $name $power
    dict unset table $plain
  }
  if {$missing || [dict size $table]} {
    puts "FAULT: $path misses $missing instances of the layout and names [dict size $table] that it lacks"
    puts "check: cannot run"
    exit 1
  }
  return $watts
}

# each cell's power from the timer, SRAMs aside
proc timer_watts {} {
  set watts [dict create]
  foreach cell $::cells {
    if {[get_property $cell liberty_cell] eq ""} continue
    dict set watts [[sta::sta_to_db_inst $cell] getName] [lindex [sta::instance_power $cell [sta::cmd_scene]] 3]
  }
  return $watts
}

switch $case {
  full {
    # Full load takes the higher of the vectorless set above and the final
    # netlist's simulation with every MAC slot busy.
    set table_path [env_or IR_POWER_TABLE {}]
    set table_watts [read_power_table $table_path]

    full_load_activity
    set capped [hold_to_cycle_rate]
    set vectorless [cell_power]
    puts [format "ir: full vectorless %.1f mW, %d nets held to half a toggle a cycle" \
      [expr {1e3 * $vectorless}] $capped]
    set simulated 0.0
    set table_cells 0
    foreach inst [[ord::get_db_block] getInsts] {
      if {[string match fakeram* [[$inst getMaster] getName]]} {
        dict unset table_watts [$inst getName]
      }
    }
    dict for {name watts} $table_watts {
      set simulated [expr {$simulated + $watts}]
      incr table_cells
    }
    puts [format "ir: full netlist simulation %.1f mW over %d cells, from %s" \
      [expr {1e3 * $simulated}] $table_cells $table_path]

    if {$simulated >= $vectorless} {
      set power $simulated
      set cell_watts $table_watts
      puts "ir: full uses the netlist simulation"
    } else {
      set power $vectorless
      set cell_watts [timer_watts]
      puts "ir: full uses the vectorless activity"
    }
  }
  shift {
    # Every flop toggles at half the 200 MHz group rate. The SRAMs are off in
    # test mode, and only the scan inputs move.
    set_toggles -pins $flop_outputs 0.5 clk_grp0
    set_toggles -pins $macro_outputs 0.0 clk_grp0
    set_toggles -input_ports [get_ports scan_in*] 0.5 clk_grp0
    set_toggles -input_ports $data_inputs 0.0 clk_grp0
    set_toggles -input_ports $static_inputs 0.0 clk_grp0
    set capped [hold_to_cycle_rate]
    set power [cell_power]
    set cell_watts [timer_watts]
    puts [format "ir: shift %d nets held to half a toggle a cycle" $capped]
  }
}
puts [format "ir: %s cell power %.1f mW" $case [expr {1e3 * $power}]]

# For 1.25 times full load every cell draws 1.25 times its own power.
# IR_LOAD_SCALE multiplies that again, to see the check fail on a load its
# grid cannot carry.
set load_scale [env_or IR_LOAD_SCALE 1.0]
if {$load_scale != 1.0} {
  puts "ir: cell power scaled by $load_scale as a test of the check"
}
set cell_scale [expr {($case eq "full" ? 1.25 : 1.0) * $load_scale}]
dict for {name watts} $cell_watts {
  set_pdnsim_inst_power -inst $name -power [expr {$cell_scale * $watts}]
}
puts [format "ir: cells at %.2f times their power, %.1f mW" $cell_scale [expr {1e3 * $cell_scale * $power}]]

# SRAM currents
set macro_watts {fakeram_256x64 0.0015 fakeram7_64x256 0.0025}
set macro_power 0.0
set macro_count 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $macro_watts $master]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [dict get $macro_watts $master]
    set macro_power [expr {$macro_power + [dict get $macro_watts $master]}]
    incr macro_count
  }
}
puts [format "ir: %d SRAMs add %.1f mW" $macro_count [expr {1e3 * $macro_power}]]

# The bumps lie on a 50 um checkerboard from 25 um inside the lower-left
# corner, VDD first, each a 20 um pad over the M9 straps of its own net.
# Only bumps centred over the die count, although a pad next to the edge may
# reach over it, since what the chip joins there is not this block's to claim.
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set die_width [expr {([$die xMax] - [$die xMin]) / $dbu}]
set die_height [expr {([$die yMax] - [$die yMin]) / $dbu}]
set pitch 50.0
set start 25.0
set pad 20.0
set bumps {}
for {set column 0} {$start + $column * $pitch < $die_width} {incr column} {
  for {set row 0} {$start + $row * $pitch < $die_height} {incr row} {
    lappend bumps [list [expr {($column + $row) % 2 ? "VSS" : "VDD"}] [expr {$start + $column * $pitch}] \
      [expr {$start + $row * $pitch}]]
  }
}

proc straps_under {net x y} {
  set half [expr {$::pad / 2}]
  set count 0
  foreach wire [[$::block findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      if {[$box xMax] / $::dbu > $x - $half && [$box xMin] / $::dbu < $x + $half
          && [$box yMax] / $::dbu > $y - $half && [$box yMin] / $::dbu < $y + $half} {
        incr count
      }
    }
  }
  return $count
}

foreach net {VDD VSS} {
  set level [expr {$net eq "VDD" ? $supply : 0.0}]
  set sources [open $out/$net.vsrc w]
  set count 0
  foreach bump $bumps {
    lassign $bump bump_net x y
    if {$bump_net ne $net} continue
    if {![straps_under $net $x $y]} {
      check_fault "the $net bump at $x $y um has no $net strap on M9 under its pad"
    }
    puts $sources [format "%.3f,%.3f,%.3f,%.3f" $x $y $pad $level]
    incr count
  }
  close $sources
  puts "ir: $net fed by $count bumps"
  if {!$count} {
    check_fault "no $net bump lies over the die"
    exit 1
  }
  set_pdnsim_net_voltage -net $net -voltage $level
  analyze_power_grid -net $net -vsrc $out/$net.vsrc -voltage_file $out/$net.csv

  # worst drop over the cells' supply pins
  set file [open $out/$net.csv]
  gets $file header
  if {![string match "Instance,*Voltage" $header]} {
    check_fault "$out/$net.csv has no voltage table"
    exit 1
  }
  set worst 0.0
  set pins 0
  while {[gets $file line] >= 0} {
    set voltage [lindex [split $line ,] end]
    if {![string is double -strict $voltage]} {
      check_fault "unparsed line in $out/$net.csv: $line"
      break
    }
    set drop [expr {$net eq "VDD" ? $supply - $voltage : $voltage}]
    set worst [expr {max($worst, $drop)}]
    incr pins
  }
  close $file
  if {$pins < [llength $flops]} {
    check_fault "$out/$net.csv holds $pins supply pins, fewer than the flops"
  }
  set pct [expr {100.0 * $worst / $supply}]
  puts [format "ir: %s %s worst drop %.2f mV, %.2f%% of %.2f V over %d pins (limit %.1f%%, target %.1f%%)" \
    $case $net [expr {1e3 * $worst}] $pct $supply $pins $limit_pct $target_pct]
  if {$pct > $limit_pct} {
    check_fault [format "%s drop on %s is %.2f%%, over the limit of %.1f%%" $case $net $pct $limit_pct]
  } elseif {$pct > $target_pct} {
    check_fault [format "%s drop on %s is %.2f%%, over the block's target of %.1f%%" $case $net $pct $target_pct]
  }
}

if {$check_faults} {
  puts "ir check ($case): $check_faults faults"
  exit 1
}
puts "ir check ($case): passed"
