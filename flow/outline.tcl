set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram7_64x256.lef
read_verilog $::env(NETLIST)
link_design mie

set utilization 0.53
set aspect 1.5
set site_width 0.054
set row_height 0.270
set margin 2.16

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc area_of {master dbu} {
  expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}
}

# standard cells with every flop at its scan twin's area, plus the macros
set cells 0
set cell_area 0.0
set flops 0
set scan_area 0.0
set macros 0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [area_of $master $dbu]
  if {[$master isBlock]} {
    incr macros
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} [$master getName] -> drive vt]} {
    incr flops
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set scan_area [expr {$scan_area + [area_of $twin $dbu] - $area}]
  }
}

set total [expr {$cell_area + $scan_area + $macro_area}]
set core_area [expr {$total / $utilization}]
set core_width [expr {ceil(sqrt($core_area * $aspect) / $site_width) * $site_width}]
set rows [expr {2 * int(ceil($core_width / $aspect / $row_height / 2))}]
set core_height [expr {$rows * $row_height}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

puts [format "netlist            %s" $::env(NETLIST)]
puts [format "standard cells     %d, %.1f um2" $cells $cell_area]
puts [format "flops              %d, scan twins add %.1f um2" $flops $scan_area]
puts [format "macros             %d, %.1f um2" $macros $macro_area]
puts [format "scan netlist area  %.1f um2" $total]
puts [format "utilization        %.2f, aspect %.2f" $utilization $aspect]
puts [format "core               %.3f x %.3f um (%d rows), %.1f um2, %.1f%% used" $core_width $core_height $rows \
  [expr {$core_width * $core_height}] [expr {100 * $total / ($core_width * $core_height)}]]
puts [format "DIE_AREA           0 0 %.3f %.3f" $die_width $die_height]
puts [format "CORE_AREA          %.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
