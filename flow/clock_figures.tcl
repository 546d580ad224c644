source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(FIGURES_ODB) $::env(FIGURES_SDC)
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
if {$::env(FIGURES_SPEF) ne ""} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(FIGURES_SPEF)
  }
} elseif {[grt::have_routes]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# group of a clock net, traced up through buffers and clock gates
proc group_of {net} {
  upvar #0 group_cache cache
  if {[info exists cache($net)]} {
    return $cache($net)
  }
  set group -1
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    if {[regexp {^u_test\.g_group\\?\[([0-3])\\?\]\.u_gate\.u_icg$} [$inst getName] -> found]} {
      set group $found
    } elseif {[regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName]]} {
      foreach pin {A CLK} {
        set input [$inst findITerm $pin]
        if {$input ne "NULL" && [$input getNet] ne "NULL"} {
          set group [group_of [$input getNet]]
          break
        }
      }
    }
  }
  set cache($net) $group
  return $group
}

# clock arrival at every flop and SRAM by group, midway between early and late
# The ring flops take clk_core only through the ring clock mux in test mode,
# so they are counted apart.
set sinks {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    lappend sinks [list $inst CLK]
  } elseif {[[$inst getMaster] isBlock]} {
    lappend sinks [list $inst clk]
  }
}
foreach corner $::env(CORNERS) {
  set by_group {}
  foreach sink $sinks {
    lassign $sink inst pin_name
    set iterm [$inst findITerm $pin_name]
    set group [group_of [$iterm getNet]]
    if {[string match u_ring.* [$inst getName]]} {
      set group ring
    }
    set pin [get_pins "[string map {\\ ""} [$inst getName]]/$pin_name"]
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    if {[regexp {\(clk_core \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      dict lappend by_group $group [expr {($early + $late) / 2}]
    }
  }
  set all {}
  foreach group [dict keys $by_group] {
    if {$group ne "ring"} {
      lappend all {*}[dict get $by_group $group]
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
  puts [format "latency %s: %d sinks, %.1f to %.1f ps, mean %.1f, spread %.1f" $corner [llength $all] \
    [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all] $mean [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]
  foreach group [lsort [dict keys $by_group]] {
    set times [dict get $by_group $group]
    set group_mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts [format "  group %s: %d sinks, %.1f to %.1f ps, mean %.1f, farthest from the mean of all %.1f" $group [llength $times] \
      [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $group_mean \
      [expr {max([tcl::mathfunc::max {*}$times] - $mean, $mean - [tcl::mathfunc::min {*}$times])}]]
  }
}
foreach corner $::env(CORNERS) {
  report_clock_latency -scenes $corner -digits 1
}
report_clock_skew -digits 1

# threshold flavour and hold buffer shares
set cells 0
set area 0.0
set hold_area 0.0
set holds 0
array set flavour {R 0 L 0 SL 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  set cell_area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  incr cells
  set area [expr {$area + $cell_area}]
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
    incr flavour($vt)
  }
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    incr holds
    set hold_area [expr {$hold_area + $cell_area}]
  }
}
puts [format "cells %d, area %.1f um2, RVT %.1f%%, LVT %.1f%%, SLVT %.1f%%" $cells $area \
  [expr {100.0 * $flavour(R) / $cells}] [expr {100.0 * $flavour(L) / $cells}] [expr {100.0 * $flavour(SL) / $cells}]]
puts [format "hold buffers %d, %.1f um2, %.2f%% of cell area" $holds $hold_area [expr {100 * $hold_area / $area}]]
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
