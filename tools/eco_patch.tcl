set platform $::env(PLATFORM_DIR)
set out $::env(ECO_PATCH_DIR)
file mkdir $out

foreach vt {R L SL} {
  foreach group [list INVBUF_${vt}VT_SS_nldm_220122.lib.gz AO_${vt}VT_SS_nldm_211120.lib.gz OA_${vt}VT_SS_nldm_211120.lib.gz \
      SIMPLE_${vt}VT_SS_nldm_211120.lib.gz SEQ_${vt}VT_SS_nldm_220123.lib] {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$group
  }
}
foreach macro {fakeram_256x64 fakeram7_64x256} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_db $::env(ECO_BASE_ODB)
read_sdc $::env(ECO_BASE_SDC)
read_spef $::env(ECO_BASE_SPEF)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# output functions of a master, cached
set functions {}
proc master_function {master} {
  if {![dict exists $::functions $master]} {
    set outputs {}
    set inputs {}
    foreach cell [get_lib_cells -quiet */$master] {
      foreach pin [get_lib_pins -of_objects $cell] {
        set direction [get_property $pin direction]
        if {$direction eq "output"} {
          lappend outputs [list [get_property $pin name] [get_property $pin function]]
        } elseif {$direction eq "input"} {
          lappend inputs [get_property $pin name]
        }
      }
      break
    }
    dict set ::functions $master [list [lsort $outputs] [lsort $inputs]]
  }
  dict get $::functions $master
}

# Y = A or Y = !A
proc buffer_kind {master} {
  lassign [master_function $master] outputs inputs
  if {[llength $outputs] != 1 || [llength $inputs] != 1} {
    return ""
  }
  set function [lindex $outputs 0 1]
  set input [lindex $inputs 0]
  if {$function eq $input} {
    return buffer
  }
  if {$function eq "!$input"} {
    return inverter
  }
  return ""
}

proc is_supply {net} {
  expr {[$net getSigType] in {POWER GROUND}}
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list pin [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] in {INPUT INOUT}} {
      return [list port [$bterm getName]]
    }
  }
  return [list none]
}

# base connections
set base_master {}
set base_net {}
set base_driver {}
set base_sig_type {}
foreach inst [$block getInsts] {
  dict set base_master [$inst getName] [[$inst getMaster] getName]
}
foreach net [$block getNets] {
  if {[is_supply $net]} {
    continue
  }
  set name [$net getName]
  dict set base_driver $name [driver_of $net]
  dict set base_sig_type $name [$net getSigType]
  foreach iterm [$net getITerms] {
    dict set base_net [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]] $name
  }
}
set base_port_net {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL"} {
    dict set base_port_net [$bterm getName] [$net getName]
  }
}
set ports_before [llength [$block getBTerms]]

# the new netlist in place, in a trial that is taken back once the patch is
# known, so that the base can time it
set start [clock seconds]
begin_trial
update_netlist $::env(ECO_NETLIST)
utl::info FLW 970 "scratch design on the new netlist in [expr {[clock seconds] - $start}] s"

set added {}
set changed {}
set kept {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set kept $name 1
  set master [[$inst getMaster] getName]
  if {![dict exists $base_master $name]} {
    dict set added $name $inst
  } elseif {[dict get $base_master $name] ne $master} {
    dict set changed $name [list [dict get $base_master $name] $master]
  }
}
set removed {}
dict for {name master} $base_master {
  if {![dict exists $kept $name]} {
    dict set removed $name $master
  }
}
if {[llength [$block getBTerms]] != $ports_before} {
  utl::error FLW 971 "the new netlist has other ports ($ports_before before, [llength [$block getBTerms]] after)"
}

# A kept cell that takes another function becomes a patch gate of its own.
set refunctioned 0
dict for {name masters} $changed {
  lassign $masters old new
  lassign [master_function $old] old_outputs
  lassign [master_function $new] new_outputs
  if {$old_outputs ne $new_outputs} {
    dict set added $name [$block findInst $name]
    incr refunctioned
    utl::warn FLW 972 "$name changes from $old to $new with another function and becomes a patch gate"
  }
}
set kinds {}
dict for {name master} $removed {
  set kind [buffer_kind $master]
  if {$kind eq ""} {
    set kind other
  }
  dict incr kinds $kind
}
utl::info FLW 973 "new netlist: [dict size $added] cells come, [dict size $removed] go ($kinds), [dict size $changed] change their master"

# The logical source of a base net: through removed buffers and inverters
# back to a kept pin or a port, with the count of inversions.
proc base_source {net_name} {
  set parity 0
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [dict get $::base_driver $net_name]
    if {[lindex $driver 0] ne "pin"} {
      return [list $driver $parity]
    }
    lassign $driver - inst pin
    if {![dict exists $::removed $inst]} {
      return [list $driver $parity]
    }
    set master [dict get $::removed $inst]
    set kind [buffer_kind $master]
    if {$kind eq ""} {
      return [list [list removed $inst $pin] $parity]
    }
    if {$kind eq "inverter"} {
      set parity [expr {1 - $parity}]
    }
    set input [lindex [master_function $master] 1 0]
    set key [list $inst $input]
    if {![dict exists $::base_net $key]} {
      return [list [list open $inst $input] $parity]
    }
    set net_name [dict get $::base_net $key]
  }
  utl::error FLW 974 "buffer chain without end at $net_name"
}

proc is_patch_driver {driver} {
  expr {[lindex $driver 0] eq "pin" && [dict exists $::added [lindex $driver 1]]}
}

# base net for a scratch source
proc base_net_for {driver} {
  switch [lindex $driver 0] {
    pin {
      set key [lrange $driver 1 2]
      if {[dict exists $::base_net $key]} {
        return [dict get $::base_net $key]
      }
    }
    port {
      set name [lindex $driver 1]
      if {[dict exists $::base_port_net $name]} {
        return [dict get $::base_port_net $name]
      }
    }
  }
  return ""
}

# patch gates without loads are dropped
# The RTL ties the scan outputs low, which the chains drive in the layout, so
# the new netlist's ties on them count as no load.
set unchecked_ports [expr {[info exists ::env(ECO_UNCHECKED_PORTS)] ? $::env(ECO_UNCHECKED_PORTS) : "scan_out*"}]
proc is_checked_port {bterm} {
  foreach pattern $::unchecked_ports {
    if {[string match $pattern [$bterm getName]]} {
      return 0
    }
  }
  return 1
}
set dropped {}
set changed_any 1
while {$changed_any} {
  set changed_any 0
  dict for {name inst} $added {
    set live 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL"} {
        foreach load [$net getITerms] {
          if {[$load isInputSignal] && ![dict exists $dropped [[$load getInst] getName]]} {
            set live 1
          }
        }
        foreach bterm [$net getBTerms] {
          if {[is_checked_port $bterm]} {
            set live 1
          }
        }
      }
    }
    if {!$live && ![dict exists $dropped $name]} {
      dict set dropped $name [[$inst getMaster] getName]
      set changed_any 1
    }
  }
}
foreach name [dict keys $dropped] {
  dict unset added $name
}
utl::info FLW 975 "[dict size $dropped] new cells drive nothing and are dropped: [lsort -unique [dict values $dropped]]"

# patch nets and their names in the patch netlist
set port_of {}
set inputs {}
set registers {}
set gates {}
set wire_count 0
set input_count 0
proc patch_name {net} {
  set name [$net getName]
  if {[dict exists $::port_of $name]} {
    return [dict get $::port_of $name]
  }
  set driver [driver_of $net]
  if {[is_patch_driver $driver]} {
    set inst [$::block findInst [lindex $driver 1]]
    if {[[$inst getMaster] isSequential]} {
      set port "q_$::wire_count"
    } else {
      set port "w_$::wire_count"
    }
    incr ::wire_count
  } else {
    set base [base_net_for $driver]
    if {$base eq ""} {
      utl::error FLW 976 "patch input [$net getName] has no net in the base ($driver)"
    }
    set port "in_$::input_count"
    incr ::input_count
    dict set ::inputs $port [list $base $driver]
  }
  dict set ::port_of $name $port
  return $port
}

set rtl_names {}
set clock_gates {}
if {[info exists ::env(ECO_REGISTERS)] && [file readable $::env(ECO_REGISTERS)]} {
  set file [open $::env(ECO_REGISTERS)]
  foreach line [split [read $file] "\n"] {
    set fields [split $line "\t"]
    if {[llength $fields] >= 6 && ![string match #* $line]} {
      lassign $fields source fate instance pin polarity detail
      dict set rtl_names $instance $source
      if {[regexp {clock gate (\S+)} $detail -> gate]} {
        dict set clock_gates $instance $gate
      }
    }
  }
  close $file
}

dict for {name inst} $added {
  set master [$inst getMaster]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [is_supply $net]} {
      continue
    }
    lappend connections [[$iterm getMTerm] getName] $net
  }
  if {[$master isSequential]} {
    set plain [string map {\\ ""} $name]
    set rtl [expr {[dict exists $rtl_names $plain] ? [dict get $rtl_names $plain] : [regsub {\$.*$} $plain ""]}]
    set gate [expr {[dict exists $clock_gates $plain] ? [dict get $clock_gates $plain] : ""}]
    set pins {}
    foreach {pin net} $connections {
      if {$pin ni {D QN CLK}} {
        utl::error FLW 977 "new register $name has pin $pin, which the spare flops lack"
      }
      if {$pin ne "CLK"} {
        lappend pins $pin [patch_name $net]
      }
    }
    dict set registers $name [list $rtl [$master getName] $gate $pins]
  } else {
    set pins {}
    foreach {pin net} $connections {
      lappend pins $pin [patch_name $net]
    }
    dict set gates $name [list [$master getName] $pins]
  }
}

# The root of a net through every buffer and inverter, in the base or in the
# scratch design, with the count of inversions.
proc scratch_root {net} {
  set parity 0
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [driver_of $net]
    if {[lindex $driver 0] ne "pin"} {
      return [list $driver $parity]
    }
    set inst [$::block findInst [lindex $driver 1]]
    set master [[$inst getMaster] getName]
    set kind [buffer_kind $master]
    if {$kind eq ""} {
      return [list $driver $parity]
    }
    if {$kind eq "inverter"} {
      set parity [expr {1 - $parity}]
    }
    set input [$inst findITerm [lindex [master_function $master] 1 0]]
    if {[$input getNet] eq "NULL"} {
      return [list $driver $parity]
    }
    set net [$input getNet]
  }
  return [list $driver $parity]
}

proc base_root {net_name} {
  set parity 0
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [dict get $::base_driver $net_name]
    if {[lindex $driver 0] ne "pin"} {
      return [list $driver $parity]
    }
    lassign $driver - inst pin
    set master [dict get $::base_master $inst]
    set kind [buffer_kind $master]
    if {$kind eq ""} {
      return [list $driver $parity]
    }
    if {$kind eq "inverter"} {
      set parity [expr {1 - $parity}]
    }
    set key [list $inst [lindex [master_function $master] 1 0]]
    if {![dict exists $::base_net $key]} {
      return [list $driver $parity]
    }
    set net_name [dict get $::base_net $key]
  }
  return [list $driver $parity]
}

# moved pins of kept cells
# A pin stays where its new source is its old one through buffers, removed
# or kept, with the same polarity. Clock pins that the new netlist hangs on
# another clock net stay too, because the layout regroups clock sinks on
# purpose. Flop pins that the new kind lacks (SI, SE) are left.
set loads {}
set rewires {}
set merges 0
set regrouped 0
set lost {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $added $name] || [dict exists $dropped $name]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    set key [list $name $pin]
    set net [$iterm getNet]
    if {$net ne "NULL" && [is_supply $net]} {
      continue
    }
    set old [expr {[dict exists $base_net $key] ? [dict get $base_net $key] : ""}]
    if {$net eq "NULL"} {
      if {$old ne ""} {
        lappend lost $key
      }
      continue
    }
    set driver [driver_of $net]
    if {$old ne "" && ![is_patch_driver $driver]} {
      lassign [base_source $old] source parity
      if {$source eq $driver && $parity == 0} {
        continue
      }
      if {[base_root $old] eq [scratch_root $net]} {
        incr merges
        continue
      }
      if {[dict get $base_sig_type $old] eq "CLOCK" && [$net getSigType] eq "CLOCK"} {
        incr regrouped
        continue
      }
    }
    if {[is_patch_driver $driver]} {
      dict set loads $key [list [patch_name $net] $old [scratch_root $net]]
    } else {
      set new [base_net_for $driver]
      if {$new eq ""} {
        utl::error FLW 978 "$name/$pin moves to [$net getName], which has no net in the base"
      }
      dict set rewires $key [list $new $old]
    }
  }
}
utl::info FLW 979 "pins of kept cells: [dict size $loads] move to patch nets, [dict size $rewires] to other base nets, $merges join another branch of their buffer tree, $regrouped clock pins stay on their clock net, [llength $lost] lose their net"
if {[llength $lost]} {
  utl::info FLW 980 "pins without a net in the new netlist: [lsort -unique [lmap key $lost {lindex $key 1}]]"
}

# output ports whose source changes
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL" || ![is_checked_port $bterm]} {
    continue
  }
  set name [$bterm getName]
  set driver [driver_of [$bterm getNet]]
  lassign [base_source [dict get $base_port_net $name]] source parity
  if {$source ne $driver || $parity != 0} {
    utl::error FLW 981 "output $name takes a new source ($driver), which the patch does not cover"
  }
}

# checks
# Every patch input must be driven in the base by the same pin of a cell
# with the same output function.
set faults 0
dict for {port entry} $inputs {
  lassign $entry base driver
  set base_drive [dict get $base_driver $base]
  if {$base_drive ne $driver} {
    utl::warn FLW 982 "patch input $port: $base is driven by $base_drive in the base, not by $driver"
    incr faults
    continue
  }
  if {[lindex $driver 0] eq "pin"} {
    set cell [lindex $driver 1]
    set old [dict get $base_master $cell]
    set new [[[$block findInst $cell] getMaster] getName]
    if {[lindex [master_function $old] 0] ne [lindex [master_function $new] 0]} {
      utl::warn FLW 983 "patch input $port: $cell changes its function"
      incr faults
    }
  }
}
# A moved pin must get another signal, not a buffered copy of its old one.
dict for {key entry} $loads {
  lassign $entry port old root
  if {$old ne "" && [base_root $old] eq $root} {
    utl::warn FLW 984 "[join $key /] moves to $port, a copy of its old net $old"
    incr faults
  }
}
dict for {key entry} $rewires {
  lassign $entry new old
  if {$old ne "" && [base_root $old] eq [base_root $new]} {
    utl::warn FLW 984 "[join $key /] moves to $new, a copy of its old net $old"
    incr faults
  }
}
if {$faults} {
  utl::error FLW 985 "$faults faults in the patch"
}

# patch file
set file [open $out/patch.txt w]
dict for {name entry} $registers {
  lassign $entry rtl master gate pins
  puts $file [list register $name $rtl $master $gate $pins]
}
dict for {port entry} $inputs {
  lassign $entry base driver
  puts $file [list input $port $base]
}
dict for {name entry} $gates {
  lassign $entry master pins
  puts $file [list gate $name $master $pins]
}
dict for {key entry} $loads {
  lassign $entry port old
  puts $file [list load $port {*}$key $old]
}
dict for {key entry} $rewires {
  lassign $entry new old
  puts $file [list rewire {*}$key $new $old]
}
close $file

# patch netlist
# The new registers are cut: their outputs enter as q_N, their D leaves.
set outputs {}
dict for {name entry} $registers {
  foreach {pin port} [lindex $entry 3] {
    if {$pin eq "D" && [string match w_* $port]} {
      lappend outputs $port
    }
  }
}
dict for {key entry} $loads {
  set port [lindex $entry 0]
  if {[string match w_* $port]} {
    lappend outputs $port
  }
}
set outputs [lsort -unique $outputs]
set patch_inputs [lsort -dictionary [concat [dict keys $inputs] [lsearch -all -inline [dict values $port_of] q_*]]]
set patch_inputs [lsort -unique $patch_inputs]
# Two forms: library cells for the proof, and the cells' functions as
# assigns, which synthesis maps anew.
set header "module eco_patch ([join [concat $patch_inputs $outputs] {, }]);"
set declarations {}
foreach port $patch_inputs {
  lappend declarations "  input $port;"
}
foreach port $outputs {
  lappend declarations "  output $port;"
}
foreach port [lsort -unique [dict values $port_of]] {
  if {[string match w_* $port] && $port ni $outputs} {
    lappend declarations "  wire $port;"
  }
}
set cells [open $out/patch_cells.v w]
set assigns [open $out/patch.v w]
foreach file [list $cells $assigns] {
  puts $file $header
  puts $file [join $declarations "\n"]
}
set serial 0
dict for {name entry} $gates {
  lassign $entry master pins
  set connections [lmap {pin port} $pins {string cat . $pin ( $port )}]
  puts $cells "  $master g_$serial ([join $connections {, }]);"
  incr serial
  set map {}
  foreach {pin port} $pins {
    dict set map $pin $port
  }
  foreach output [lindex [master_function $master] 0] {
    lassign $output pin function
    set expression [regsub -all {[A-Za-z_][A-Za-z0-9_]*} $function {[dict get $map &]}]
    set expression [string map {! ~ * " & " + " | " ^ " ^ "} [subst $expression]]
    if {$function in {0 1}} {
      set expression "1'b$function"
    }
    puts $assigns "  assign [dict get $map $pin] = $expression;"
  }
}
foreach file [list $cells $assigns] {
  puts $file "endmodule"
  close $file
}

set counts {}
dict for {name entry} $gates {
  dict incr counts [lindex $entry 0]
}
utl::info FLW 986 "patch: [dict size $registers] registers, [dict size $gates] gates, [dict size $inputs] inputs, [llength $outputs] outputs, [dict size $loads] loads moved, [dict size $rewires] rewired"
foreach master [lsort [dict keys $counts]] {
  puts [format "  %-24s %d" $master [dict get $counts $master]]
}
dict for {name entry} $registers {
  puts "  register [lindex $entry 0] ([lindex $entry 2])"
}

# timing budget of the patch from the base
# Inputs arrive as their base drivers do and outputs are due when their moved
# pins are.
end_trial -undo
set period [tcl::mathfunc::min {*}[lmap clock [all_clocks] {get_property $clock period}]]
proc median {values} {
  set values [lsort -real $values]
  lindex $values [expr {[llength $values] / 2}]
}
proc timed {value} {
  string is double -strict $value
}

# due times of the outputs: the moved pins, then the new registers' D
set required {}
dict for {key entry} $loads {
  lassign $entry port old
  set pin [get_pins [join $key /]]
  set arrival [get_property $pin arrival_max]
  set slack [get_property $pin slack_max]
  if {[timed $arrival] && [timed $slack]} {
    set due [expr {$arrival + $slack}]
    if {![dict exists $required $port] || $due < [dict get $required $port]} {
      dict set required $port $due
    }
  }
}

# A new register launches as the median flop of its module does, and its D is
# due when theirs are. Flops due more than a period after that launch belong
# to a slower clock or an exception and are left out.
set launches {}
dict for {name entry} $registers {
  lassign $entry rtl master gate pins
  set module [lindex [split $rtl .] 0]
  set launch {}
  set due {}
  foreach flop [get_cells -quiet $module.*] {
    set flop_name [get_full_name $flop]
    set output [get_pins -quiet $flop_name/QN]
    set data [get_pins -quiet $flop_name/D]
    if {$output eq "" || $data eq ""} {
      continue
    }
    set arrival [get_property $output arrival_max]
    if {[timed $arrival]} {
      lappend launch $arrival
    }
    set data_arrival [get_property $data arrival_max]
    set slack [get_property $data slack_max]
    if {[timed $data_arrival] && [timed $slack]} {
      lappend due [expr {$data_arrival + $slack}]
    }
  }
  if {[llength $launch] == 0} {
    continue
  }
  set start [median $launch]
  set due [lmap value $due {expr {$value < $start + $period ? $value : [continue]}}]
  foreach {pin port} $pins {
    if {$pin eq "QN"} {
      dict set launches $port $start
    } elseif {$pin eq "D" && [string match w_* $port] && [llength $due]} {
      dict set required $port [median $due]
    }
  }
}

# An input that arrives after every output is due comes from a slower clock
# or an exception, and is left without a budget.
set latest [expr {[dict size $required] ? [tcl::mathfunc::max {*}[dict values $required]] : 1e9}]
set file [open $out/patch.sdc w]
puts $file "create_clock -name eco_clock -period $period"
set budgets 0
set late {}
dict for {port entry} $inputs {
  lassign $entry base driver
  set arrival ""
  if {[lindex $driver 0] eq "pin"} {
    set arrival [get_property [get_pins [lindex $driver 1]/[lindex $driver 2]] arrival_max]
  } elseif {[lindex $driver 0] eq "port"} {
    set arrival [get_property [get_ports [lindex $driver 1]] arrival_max]
  }
  if {[timed $arrival] && $arrival > $latest} {
    lappend late $port
  } elseif {[timed $arrival]} {
    dict set launches $port $arrival
  }
}
dict for {port arrival} $launches {
  puts $file [format "set_input_delay -clock eco_clock %.1f \[get_ports %s\]" $arrival $port]
  incr budgets
}
dict for {port due} $required {
  if {$port in $outputs} {
    puts $file [format "set_output_delay -clock eco_clock %.1f \[get_ports %s\]" [expr {$period - $due}] $port]
    incr budgets
  }
}
close $file
if {[llength $late]} {
  utl::info FLW 988 "inputs after every due time, left without a budget: [lmap port $late {lindex [dict get $inputs $port] 0}]"
}
utl::info FLW 987 "timing budget for $budgets of [expr {[llength $patch_inputs] + [llength $outputs]}] patch ports, period $period"
