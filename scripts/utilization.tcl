source [file dirname [info script]]/read_design.tcl

# The outline was sized at RTL freeze for the first scan netlist at 53% and
# stays fixed after it, so a later netlist is reported against that figure
# and the core must be the frozen one, 240.840 x 160.920 um.
set target 53.0
set frozen_core 38755.97

# instance names of the synthesized netlist, which the scan swap keeps
proc netlist_names {path} {
  need_file $path
  set names {}
  set file [open $path]
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(} $line -> master name]} {
      if {$master in {module input output inout wire assign}} continue
      dict set names [string trimleft $name \\] 1
    }
  }
  close $file
  return $names
}

# Standard cells and macros over the core, with taps, fill and decap cells
# apart. With a name list, only the cells that it names count.
proc utilization {def {names {}}} {
  read_layout $def
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set core [$block getCoreArea]
  set core_area [expr {([$core xMax] - [$core xMin]) * double([$core yMax] - [$core yMin]) / $dbu / $dbu}]
  set figures {cells 0.0 macros 0.0 taps 0.0 named 0.0 instances 0 found 0}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    if {[$master isBlock]} {
      dict set figures macros [expr {[dict get $figures macros] + $area}]
      set kind macro
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
      dict set figures taps [expr {[dict get $figures taps] + $area}]
      continue
    } elseif {[$master getType] eq "CORE_SPACER"} {
      continue
    } else {
      dict set figures cells [expr {[dict get $figures cells] + $area}]
      dict incr figures instances
      set kind cell
    }
    if {$kind eq "cell" && [dict exists $names [string map {\\ ""} [$inst getName]]]} {
      dict set figures named [expr {[dict get $figures named] + $area}]
      dict incr figures found
    }
  }
  if {$core_area <= 0 || [dict get $figures instances] == 0} {
    check_fault "$def has no core or no cells"
    puts "utilization check: cannot run"
    exit 1
  }
  dict set figures core $core_area
  return $figures
}

proc percent {area core} {
  expr {100.0 * $area / $core}
}

set names {}
if {$::env(UTIL_NETLIST) ne ""} {
  set names [netlist_names $::env(UTIL_NETLIST)]
}
set layout [utilization $::env(UTIL_DEF) $names]
set core [dict get $layout core]
set macros [dict get $layout macros]
set stage $::env(UTIL_STAGE)
puts [format "utilization: %s, core %.0f um2, macros %.0f um2" $stage $core $macros]
puts [format "utilization: %s %.1f%% (%.0f um2 of cells, %.0f um2 of taps apart)" $stage \
  [percent [expr {[dict get $layout cells] + $macros}] $core] [dict get $layout cells] [dict get $layout taps]]

# The part of the placed design that the synthesized netlist gave, with each
# flop already its scan twin, is what the outline was sized for.
if {$::env(UTIL_NETLIST) ne ""} {
  set scan_pct [percent [expr {[dict get $layout named] + $macros}] $core]
  puts [format "utilization: first scan netlist %.1f%% (%.0f um2 of cells in %d of the netlist's %d instances), %.0f%% at freeze" \
    $scan_pct [dict get $layout named] [dict get $layout found] [dict size $names] $target]
  if {[dict get $layout found] < 0.98 * [dict size $names]} {
    check_fault "only [dict get $layout found] of the netlist's [dict size $names] instances are in the layout"
  }
}
if {abs($core - $frozen_core) > 1.0} {
  check_fault [format "the core is %.0f um2, not the frozen outline's %.0f um2" $core $frozen_core]
}

if {$check_faults} {
  puts "utilization check ($stage): $check_faults faults"
  exit 1
}
puts "utilization check ($stage): passed"
