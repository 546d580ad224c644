set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# group gates at the centre of the register sinks
set sum_x 0.0
set sum_y 0.0
set count 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    incr count
  }
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set centre_x [expr {int($sum_x / $count / $site_width) * $site_width}]
set centre_y [expr {int($sum_y / $count / $row_height) * $row_height}]

set gates {}
foreach inst [$block getInsts] {
  if {[regexp {^u_test\.g_group\\?\[([0-3])\\?\]\.u_gate\.u_icg$} [$inst getName] -> group]} {
    dict set gates $group $inst
  }
}
if {[dict size $gates] != 4} {
  utl::error FLW 930 "expected 4 group clock gates, found [dict size $gates]"
}
# groups 0 SW, 1 NW, 2 NE, 3 SE, each gate on the side of its group
dict for {group inst} $gates {
  set width [[$inst getMaster] getWidth]
  set x [expr {$group >= 2 ? $centre_x : $centre_x - $width}]
  set y [expr {$group == 1 || $group == 2 ? $centre_y : $centre_y - $row_height}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
utl::info FLW 931 [format "group gates at %.3f %.3f" [expr {$centre_x / double($dbu)}] [expr {$centre_y / double($dbu)}]]

# Clock gates in SLVT, the group gates at twice the drive, to keep the
# insertion delay within the budget at the slow corner.
set db [ord::get_db]
set swapped 0
foreach inst [$block getInsts] {
  if {[regexp {^ICGx[0-9p]+_ASAP7_75t_[RL]$} [[$inst getMaster] getName]]} {
    set drive [expr {[string match {u_test.g_group*} [$inst getName]] ? "x4" : "x2"}]
    $inst swapMaster [$db findMaster ICG${drive}_ASAP7_75t_SL]
    incr swapped
  }
}
utl::info FLW 932 "$swapped clock gates in SLVT"

# SRAM clock pins leave the net for the tree and join the register tree of
# their group gate once it is built, so the builder does not give the macros
# a tree of their own that is clocked apart from the flops.
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    set gate [[[$pin getNet] getFirstOutput] getInst]
    lappend ::sram_clock_pins [list [$inst getName] [$gate getName]]
    $pin disconnect
  }
}
utl::info FLW 933 "[llength $::sram_clock_pins] SRAM clock pins held off the tree"
