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

# south: read returns west, refresh requests centre, writes east
set_io_pin_constraint -pin_names [ports mc_rd_*] -region [span bottom 0.08 0.47 $die_width]
set_io_pin_constraint -pin_names [ports mc_rf_*] -region [span bottom 0.47 0.55 $die_width]
set_io_pin_constraint -pin_names [ports mc_wr_*] -region [span bottom 0.55 0.97 $die_width]

# north: verified reads west half, writes and write completions east half
set_io_pin_constraint -pin_names [ports ee_rd_*] -region [span top 0.04 0.50 $die_width]
set_io_pin_constraint -pin_names [ports {ee_wr_*}] -region [span top 0.50 0.95 $die_width]

# clock at the NE corner, core reset beside it on the east edge
set_io_pin_constraint -pin_names clk_core -region [span top 0.975 0.985 $die_width]
set_io_pin_constraint -pin_names rst_core_n -region [span right 0.94 0.97 $die_height]

# west: ring, its clock and reset, interrupt
set_io_pin_constraint -pin_names [ports {ring_* clk_ring rst_ring_n irq_*}] -region [span left 0.35 0.65 $die_height]

# east: test
set_io_pin_constraint -pin_names [ports {test_mode scan_en scan_in* scan_out*}] -region [span right 0.30 0.70 $die_height]
