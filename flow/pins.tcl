set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {([$die xMax] - [$die xMin]) / double($dbu)}]
set die_height [expr {([$die yMax] - [$die yMin]) / double($dbu)}]

proc span {edge from to length} {
  format "%s:%.2f-%.2f" $edge [expr {$from * $length}] [expr {$to * $length}]
}

proc ports {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_name $port]
    }
  }
  return $names
}

# Pins keep clear of the table strip in the west and of the staging pair
# centred under the logic east of it, as flow/macros.tcl places them, because
# a pin in front of a macro would have to run along the die edge beneath it.
set db [ord::get_db]
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set table_width [expr {[[$db findMaster fakeram_256x64] getWidth] / double($dbu)}]
set staging_width [expr {[[$db findMaster fakeram7_64x256] getWidth] / double($dbu)}]
set strip_ux [expr {$core_lx + 3 * $table_width + 4 * $::env(MACRO_ROWS_HALO_X)}]
set staging_centre [expr {($strip_ux + $core_ux) / 2.0}]
set staging_lx [expr {$staging_centre - 1.08 - $staging_width}]
set staging_ux [expr {$staging_centre + 1.08 + $staging_width}]
set clearance 2.0

proc between {edge from to} {
  format "%s:%.2f-%.2f" $edge $from $to
}

# south edge, read returns and refresh requests west of the staging pair, writes east of it
set south_lx [expr {$strip_ux + $clearance}]
set south_split [expr {$staging_lx - $clearance - 0.1 * ($staging_lx - $south_lx)}]
set_io_pin_constraint -pin_names [ports mc_rd_*] -region [between bottom $south_lx $south_split]
set_io_pin_constraint -pin_names [ports mc_rf_*] -region [between bottom $south_split [expr {$staging_lx - $clearance}]]
set_io_pin_constraint -pin_names [ports mc_wr_*] -region [between bottom [expr {$staging_ux + $clearance}] $core_ux]

# north edge, verified reads east of the table strip up to the middle, writes east half
set_io_pin_constraint -pin_names [ports ee_rd_*] -region [between top [expr {$strip_ux + $clearance}] [expr {0.5 * $die_width}]]
set_io_pin_constraint -pin_names [ports {ee_wr_*}] -region [span top 0.50 0.95 $die_width]

# clock at the NE corner, core reset beside it on the east edge
set_io_pin_constraint -pin_names clk_core -region [span top 0.975 0.985 $die_width]
set_io_pin_constraint -pin_names rst_core_n -region [span right 0.94 0.97 $die_height]

# west edge, ring, its clock and reset, interrupt
set_io_pin_constraint -pin_names [ports {ring_* clk_ring rst_ring_n irq_*}] -region [span left 0.35 0.65 $die_height]

# east edge, test
set_io_pin_constraint -pin_names [ports {test_mode scan_en scan_in* scan_out*}] -region [span right 0.30 0.70 $die_height]
