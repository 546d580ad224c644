set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

proc centre_of {insts site_width row_height} {
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $insts {
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set count [llength $insts]
  list [expr {int($sum_x / $count / $site_width) * $site_width}] \
    [expr {int($sum_y / $count / $row_height) * $row_height}]
}

# Clock gates in SLVT, the group gates at twice the drive, to keep the
# insertion delay within the budget at the slow corner.
set swapped 0
foreach inst [$block getInsts] {
  if {[regexp {^ICGx[0-9p]+_ASAP7_75t_[RL]$} [[$inst getMaster] getName]]} {
    set drive [expr {[string match {u_test.g_group*} [$inst getName]] ? "x4" : "x2"}]
    $inst swapMaster [$db findMaster ICG${drive}_ASAP7_75t_SL]
    incr swapped
  }
}
utl::info FLW 932 "$swapped clock gates in SLVT"

# group gates at the centre of the register sinks
set registers {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend registers $inst
  }
}
lassign [centre_of $registers $site_width $row_height] centre_x centre_y

set gates {}
foreach inst [$block getInsts] {
  if {[regexp {^u_test\.g_group\\?\[([0-3])\\?\]\.u_gate\.u_icg$} [$inst getName] -> group]} {
    dict set gates $group $inst
  }
}
if {[dict size $gates] != 4} {
  utl::error FLW 930 "expected 4 group clock gates, found [dict size $gates]"
}

# The tree builder moves clock gates towards their registers, and took the
# trunk out to the west edge and back to reach them. The group gates are
# locked at the centre instead, in the orientation of their row, after the
# swap above, so that they abut at their final width.
set row_orient {}
foreach row [$block getRows] {
  dict set row_orient [[$row getBBox] yMin] [$row getOrient]
}
# groups 0 SW, 1 NW, 2 NE, 3 SE, each gate on the side of its group
dict for {group inst} $gates {
  set width [[$inst getMaster] getWidth]
  set x [expr {$group >= 2 ? $centre_x : $centre_x - $width}]
  set y [expr {$group == 1 || $group == 2 ? $centre_y : $centre_y - $row_height}]
  $inst setOrient [dict get $row_orient $y]
  $inst setLocation $x $y
  $inst setPlacementStatus LOCKED
}
utl::info FLW 931 [format "group gates at %.3f %.3f" [expr {$centre_x / double($dbu)}] [expr {$centre_y / double($dbu)}]]

# The ring clock mux sits by the clk_ring port on the west edge, while the
# ring registers behind it spread over the whole die. In test mode that made
# group 2 the slowest branch, and the tree builder delayed the other three
# groups to match it. The mux moves halfway from the group gates to the
# centre of its registers, which shortens the wire from group 2's gate as
# well as the ring's own tree.
set mux [$block findInst u_ring_clock.u_clock_select]
set ring_registers {}
set front [list [[$mux findITerm Y] getNet]]
while {[llength $front]} {
  set net [lindex $front 0]
  set front [lrange $front 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      lappend ring_registers $inst
    } elseif {[regexp {^(ICG|BUF)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend front [$output getNet]
        }
      }
    }
  }
}
lassign [centre_of $ring_registers $site_width $row_height] ring_x ring_y
set mux_x [expr {($centre_x + $ring_x) / 2 / $site_width * $site_width}]
set mux_y [expr {($centre_y + $ring_y) / 2 / $row_height * $row_height}]
$mux swapMaster [$db findMaster AO22x2_ASAP7_75t_SL]
$mux setLocation $mux_x $mux_y
utl::info FLW 934 [format "ring clock mux at %.3f %.3f, its %d registers centred at %.3f %.3f" \
  [expr {$mux_x / double($dbu)}] [expr {$mux_y / double($dbu)}] [llength $ring_registers] \
  [expr {$ring_x / double($dbu)}] [expr {$ring_y / double($dbu)}]]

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
