set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]

proc macros_of {block master} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [$inst getName]
    }
  }
  lsort -dictionary $found
}

proc snap {value pitch} {
  expr {round($value / $pitch) * $pitch}
}

set table [macros_of $block fakeram_256x64]
set staging [macros_of $block fakeram7_64x256]
if {[llength $table] != 8 || [llength $staging] != 2} {
  utl::error FLW 910 "expected 8 table and 2 staging SRAMs, found [llength $table] and [llength $staging]"
}

# region table in the west strip, columns of 3, 3 and 2 from west to east
# The SRAMs are mirrored so that their pins face the logic to the east.
set table_master [[ord::get_db] findMaster fakeram_256x64]
set table_width [expr {[$table_master getWidth] / double($dbu)}]
set table_height [expr {[$table_master getHeight] / double($dbu)}]
set channel [expr {2 * $::env(MACRO_ROWS_HALO_X)}]
set row_gap [expr {($core_uy - $core_ly - 3 * $table_height) / 2.0}]
set column_rows {{0 1 2} {0 1 2} {0 2}}

# The pins lie on M4 at the track pitch from the macro's origin, so a row
# starts a whole number of rows and of M4 tracks above the core's edge.
set m4_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
set m4_pitch [lindex [$m4_grid getGridPatternY 0] 2]
set row_height_dbu [[[lindex [$block getRows] 0] getSite] getHeight]
proc gcd {a b} {
  expr {$b == 0 ? $a : [gcd $b [expr {$a % $b}]]}
}
set row_step [expr {$row_height_dbu / [gcd $row_height_dbu $m4_pitch] * $m4_pitch / double($dbu)}]

set next 0
set column 0
foreach rows $column_rows {
  set x [snap [expr {$core_lx + $column * ($table_width + $channel)}] 0.054]
  foreach row $rows {
    set y [expr {$core_ly + floor($row * ($table_height + $row_gap) / $row_step) * $row_step}]
    place_macro -macro_name [lindex $table $next] -location [list $x $y] -orientation MY -exact
    incr next
  }
  incr column
}
set strip_ux [expr {$core_lx + 3 * $table_width + 2 * $channel}]

# staging pair on the south edge, centred under the logic east of the strip
# Each faces its pins outwards, towards the read and write channels.
set staging_master [[ord::get_db] findMaster fakeram7_64x256]
set staging_width [expr {[$staging_master getWidth] / double($dbu)}]
set centre [expr {($strip_ux + $core_ux) / 2.0}]
set gap 2.16
set west_x [snap [expr {$centre - $gap / 2.0 - $staging_width}] 0.054]
set east_x [snap [expr {$centre + $gap / 2.0}] 0.054]
place_macro -macro_name [lindex $staging 0] -location [list $west_x $core_ly] -orientation R0 -exact
place_macro -macro_name [lindex $staging 1] -location [list $east_x $core_ly] -orientation MY -exact

foreach name [concat $table $staging] {
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  utl::info FLW 911 [format "%s %s at %.3f %.3f %s" [[$inst getMaster] getName] $name \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [$inst getOrient]]
}
