source [file dirname [info script]]/read_design.tcl

set slvt_limit 35.0
set hold_limit 8.0

read_layout $::env(MIX_DEF)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# standard cells, without taps, fill, decap cells and macros
set cells 0
set cell_area 0.0
set by_vt {R 0 L 0 SL 0}
set hold_count 0
set hold_area 0.0
set hold_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
  set name [$master getName]
  if {![regexp {_ASAP7_75t_(R|L|SL)$} $name -> vt]} {
    check_fault "[$inst getName] is a $name, which has no threshold in its name"
    continue
  }
  set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  incr cells
  set cell_area [expr {$cell_area + $area}]
  dict incr by_vt $vt

  # The repair names every hold buffer it adds holdN, the ECO eco_hold_N.
  if {[regexp {^(hold|eco_hold_)[0-9]+$} [$inst getName]]} {
    incr hold_count
    set hold_area [expr {$hold_area + $area}]
    dict incr hold_masters $name
  }
}
if {!$cells} {
  check_fault "no standard cells in $::env(MIX_DEF)"
  puts "cell mix check: cannot run"
  exit 1
}

set slvt_pct [expr {100.0 * [dict get $by_vt SL] / $cells}]
puts [format "mix: %d standard cells, %.0f um2: RVT %d, LVT %d, SLVT %d (%.1f%% of cells, limit %.0f%%)" \
  $cells $cell_area [dict get $by_vt R] [dict get $by_vt L] [dict get $by_vt SL] $slvt_pct $slvt_limit]
if {$slvt_pct > $slvt_limit} {
  check_fault [format "SLVT is %.1f%% of cells, over %.0f%%" $slvt_pct $slvt_limit]
}

set hold_pct [expr {100.0 * $hold_area / $cell_area}]
puts [format "mix: %d hold buffers, %.1f um2, %.2f%% of cell area (limit under %.0f%%)" \
  $hold_count $hold_area $hold_pct $hold_limit]
if {[dict size $hold_masters]} {
  puts "mix: hold buffer cells [lsort -stride 2 -index 0 $hold_masters]"
}
if {$hold_pct >= $hold_limit} {
  check_fault [format "hold buffers take %.2f%% of cell area, not under %.0f%%" $hold_pct $hold_limit]
}

# The repair and ECO logs give the number of hold buffers each step added.
# Later steps can size or remove some, so the count in the layout may be lower.
if {[info exists ::env(MIX_LOGS)] && $::env(MIX_LOGS) ne ""} {
  set logged 0
  set logs {}
  foreach folder $::env(MIX_LOGS) {
    lappend logs {*}[lsort [glob -nocomplain $folder/*.log]]
  }
  foreach path $logs {
    set file [open $path]
    foreach line [split [read $file] "\n"] {
      if {[regexp {Inserted ([0-9]+) hold buffers} $line -> count]
          || [regexp {FLW-0953\] ([0-9]+) delay buffers added} $line -> count]} {
        incr logged $count
      }
    }
    close $file
  }
  puts "mix: the repair logs report $logged hold buffers inserted in [llength $logs] logs"
  if {$logged < $hold_count} {
    check_fault "the layout holds $hold_count cells named as hold buffers, the logs report $logged"
  }
}

if {$check_faults} {
  puts "cell mix check: $check_faults faults"
  exit 1
}
puts "cell mix check: passed"
