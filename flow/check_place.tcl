source $::env(MIE_ROOT)/flow/slow_libraries.tcl
read_db $::env(PLACED_ODB)
read_sdc $::env(PLACED_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set faults 0
proc fault {text} {
  upvar #0 faults faults
  incr faults
  puts "FAULT: $text"
}

# constraints
sta::with_output_to_variable text {check_setup -verbose -unconstrained_endpoints -no_clock}
foreach line [split $text "\n"] {
  if {[string trim $line] ne ""} {
    puts "check_setup: $line"
  }
}
if {[regexp -nocase {unconstrained|unclocked|no clock} $text]} {
  fault "check_setup reports unconstrained endpoints or unclocked registers"
}

# macros
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fault "$name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fault "$name lies outside the core"
  }
  lassign [$inst getLocation] x y
  set grid [[ord::get_db_tech] getManufacturingGrid]
  if {$x % $grid || $y % $grid} {
    fault "$name is off the manufacturing grid"
  }
  foreach other $macros {
    set theirs [$other getBBox]
    if {$other ne $inst && [$box xMax] > [$theirs xMin] && [$theirs xMax] > [$box xMin]
        && [$box yMax] > [$theirs yMin] && [$theirs yMax] > [$box yMin]} {
      fault "$name overlaps [$other getName]"
    }
  }
}

# supplies
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      fault "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} error]} {
    fault "$net: $error"
  }
}

if {$faults} {
  puts "placement check: $faults faults"
  exit 1
}
puts "placement check: passed"
