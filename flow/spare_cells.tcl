# The flow sources hooks inside a procedure, so the procedures' shared
# values are declared global.
global rows row_height dbu mix clock_cells tie_master ties_per_cluster samples nearest
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set reach 25.0

# cluster contents
# A flop-based counter of up to 16 bits with its compare takes about one
# flop, one XOR and one AND term a bit, so a cluster carries three flops and
# the gates of their next state. The kit has no mux cell: an AO22 with an
# inverter on the select serves. Clusters alternate a clock gate and a clock
# buffer.
set mix {
  SDFHx1_ASAP7_75t_R 3
  XOR2x1_ASAP7_75t_L 2
  XNOR2x1_ASAP7_75t_L 1
  NAND2x1_ASAP7_75t_L 2
  NOR2x1_ASAP7_75t_L 2
  AND2x2_ASAP7_75t_L 2
  OR2x2_ASAP7_75t_L 1
  AND4x1_ASAP7_75t_L 1
  AOI21x1_ASAP7_75t_L 1
  OAI21x1_ASAP7_75t_L 1
  AOI22x1_ASAP7_75t_L 1
  AO22x1_ASAP7_75t_L 1
  OAI22x1_ASAP7_75t_L 1
  INVx2_ASAP7_75t_L 2
  BUFx2_ASAP7_75t_R 1
  BUFx4_ASAP7_75t_L 1
}
set clock_cells {ICGx1_ASAP7_75t_SL BUFx4_ASAP7_75t_SL}
set tie_master TIELOx1_ASAP7_75t_L
set ties_per_cluster 2

# free sites, row by row
# Rows are already cut around the macros and their halos. Taps, macros and
# hard blockages are taken out of them; the placed logic is not, since
# detailed placement moves it off the spare cells.
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [dict create y [$box yMin] orient [$row getOrient] site [[$row getSite] getWidth] \
    free [list [list [$box xMin] [$box xMax]]]]
}
set rows [lsort -integer -index 1 [lmap row $rows {list $row [dict get $row y]}]]
set rows [lmap entry $rows {lindex $entry 0}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

proc take {intervals low high} {
  set kept {}
  foreach interval $intervals {
    lassign $interval start end
    if {$high <= $start || $low >= $end} {
      lappend kept $interval
      continue
    }
    if {$start < $low} {
      lappend kept [list $start $low]
    }
    if {$high < $end} {
      lappend kept [list $high $end]
    }
  }
  return $kept
}

proc block_out {box_lx box_ly box_ux box_uy} {
  set count [llength $::rows]
  for {set index 0} {$index < $count} {incr index} {
    set row [lindex $::rows $index]
    set y [dict get $row y]
    if {$y + $::row_height <= $box_ly || $y >= $box_uy} {
      continue
    }
    dict set row free [take [dict get $row free] $box_lx $box_ux]
    lset ::rows $index $row
  }
}

foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
    set box [$inst getBBox]
    block_out [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    block_out [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

# Place a cell of WIDTH at the free site nearest to X Y, within a few um.
proc place_near {x y width} {
  set best ""
  set count [llength $::rows]
  for {set index 0} {$index < $count} {incr index} {
    set row [lindex $::rows $index]
    set row_y [dict get $row y]
    set dy [expr {abs($row_y + $::row_height / 2 - $y)}]
    if {$dy > 8 * $::dbu} {
      continue
    }
    set site [dict get $row site]
    foreach interval [dict get $row free] {
      lassign $interval start end
      if {$end - $start < $width} {
        continue
      }
      set want [expr {$x - $width / 2}]
      set cell_x [expr {min(max($want, $start), $end - $width)}]
      set cell_x [expr {$start + (($cell_x - $start) / $site) * $site}]
      set cost [expr {abs($cell_x + $width / 2 - $x) + $dy}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $index $cell_x]
      }
    }
  }
  if {$best eq ""} {
    return ""
  }
  lassign $best cost index cell_x
  set row [lindex $::rows $index]
  dict set row free [take [dict get $row free] $cell_x [expr {$cell_x + $width}]]
  lset ::rows $index $row
  list $cell_x [dict get $row y] [dict get $row orient]
}

set scan_enable [[$block findBTerm scan_en] getNet]
set group_clock ""
foreach inst [$block getInsts] {
  if {[regexp {^u_test\.g_group\\?\[0\\?\]\.u_gate\.u_icg$} [$inst getName]]} {
    set group_clock [[$inst findITerm GCLK] getNet]
  }
}
if {$group_clock eq ""} {
  utl::error FLW 960 "no group clock gate for the spare flops"
}

proc distance_to {box x y} {
  lassign $box lx ly hx hy
  set dx [expr {max(0, max($lx - $x, $x - $hx))}]
  set dy [expr {max(0, max($ly - $y, $y - $hy))}]
  expr {hypot($dx, $dy) / double($::dbu)}
}

# Take the sites of one cluster around X Y. The first cell settles where a
# centre in a crowded spot goes, and the rest gather round it.
proc make_cluster {name number x y} {
  set masters {}
  dict for {master count} $::mix {
    lappend masters {*}[lrepeat $count $master]
  }
  lappend masters [lindex $::clock_cells [expr {$number % 2}]]
  lappend masters {*}[lrepeat $::ties_per_cluster $::tie_master]
  set placed {}
  foreach master_name $masters {
    set master [[ord::get_db] findMaster $master_name]
    set spot [place_near $x $y [$master getWidth]]
    if {$spot eq ""} {
      utl::error FLW 961 "$name: no free site for $master_name near [expr {$x / $::dbu}] [expr {$y / $::dbu}]"
    }
    lappend placed [list $master $spot]
    if {[llength $placed] == 1} {
      lassign $spot first_x first_y
      set x [expr {$first_x + [$master getWidth] / 2}]
      set y [expr {$first_y + $::row_height / 2}]
    }
  }
  set lx ""
  foreach entry $placed {
    lassign $entry master spot
    lassign $spot cell_x cell_y
    set ux [expr {$cell_x + [$master getWidth]}]
    set uy [expr {$cell_y + $::row_height}]
    if {$lx eq ""} {
      lassign [list $cell_x $cell_y $ux $uy] lx ly hx hy
    } else {
      lassign [list [expr {min($lx, $cell_x)}] [expr {min($ly, $cell_y)}] [expr {max($hx, $ux)}] [expr {max($hy, $uy)}]] lx ly hx hy
    }
  }
  dict create name $name placed $placed box [list $lx $ly $hx $hy]
}

# Is there a free site within a row or two of X Y?
proc free_at {x y} {
  foreach row $::rows {
    set row_y [dict get $row y]
    if {abs($row_y + $::row_height / 2 - $y) > 2 * $::row_height} {
      continue
    }
    foreach interval [dict get $row free] {
      lassign $interval start end
      if {$x >= $start && $x <= $end} {
        return 1
      }
    }
  }
  return 0
}

# cluster centres
# Seven columns and five rows over the core put every point within 24 um
# of a centre. Centres on a macro or its halo are left out. Coverage is
# judged on the free sites, sampled every 2 um along every fourth row, so
# that it holds wherever the cells are placed: the sample farthest from any
# cluster, while over the target, gets a cluster of its own. The target
# keeps room for the pin's offset from a cell's centre.
set target 23.0
set core [$block getCoreArea]
set columns 7
set lattice_rows 5
set step_x [expr {([$core xMax] - [$core xMin]) / double($columns)}]
set step_y [expr {([$core yMax] - [$core yMin]) / double($lattice_rows)}]
set samples {}
set sample_step [expr {2 * $dbu}]
for {set index 0} {$index < [llength $rows]} {incr index 4} {
  set row [lindex $rows $index]
  set y [expr {[dict get $row y] + $row_height / 2}]
  foreach interval [dict get $row free] {
    lassign $interval start end
    for {set x $start} {$x <= $end} {incr x $sample_step} {
      lappend samples [list $x $y]
    }
  }
}
set nearest [lrepeat [llength $samples] 1e9]
proc cover {entry} {
  set box [dict get $entry box]
  set index 0
  foreach sample $::samples {
    set distance [distance_to $box {*}$sample]
    if {$distance < [lindex $::nearest $index]} {
      lset ::nearest $index $distance
    }
    incr index
  }
}

set clusters {}
for {set row_index 0} {$row_index < $lattice_rows} {incr row_index} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {round([$core xMin] + ($column + 0.5) * $step_x)}]
    set y [expr {round([$core yMin] + ($row_index + 0.5) * $step_y)}]
    if {[free_at $x $y]} {
      set number [llength $clusters]
      set entry [make_cluster [format "spare_%02d" $number] $number $x $y]
      lappend clusters $entry
      cover $entry
    }
  }
}
while {1} {
  set worst [tcl::mathfunc::max {*}$nearest]
  if {$worst <= $target} {
    break
  }
  lassign [lindex $samples [lsearch -exact -real $nearest $worst]] x y
  set number [llength $clusters]
  set entry [make_cluster [format "spare_%02d" $number] $number $x $y]
  lappend clusters $entry
  cover $entry
  utl::info FLW 962 [format "spare_%02d added for free sites %.1f um from the others" $number $worst]
}

# cells, their ties and their status
set listing [open $::env(RESULTS_DIR)/spare_cells.txt w]
puts $listing "# cluster name box (um), then one cell a line: instance, master and origin (um)"
set spare_count 0
set flop_count 0
foreach entry $clusters {
  set name [dict get $entry name]
  set ties {}
  set serial 0
  lassign [dict get $entry box] lx ly hx hy
  puts $listing [format "cluster %s %.3f %.3f %.3f %.3f" $name [expr {$lx / double($dbu)}] [expr {$ly / double($dbu)}] \
    [expr {$hx / double($dbu)}] [expr {$hy / double($dbu)}]]
  foreach item [dict get $entry placed] {
    lassign $item master spot
    lassign $spot x y orient
    set master_name [$master getName]
    set kind [string tolower [lindex [split $master_name _] 0]]
    set inst [odb::dbInst_create $block $master "${name}_${kind}_$serial"]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    puts $listing [format "  %s %s %.3f %.3f" [$inst getName] $master_name [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    incr serial
    incr spare_count
    if {$master_name eq $tie_master} {
      set net [odb::dbNet_create $block "[$inst getName]_net"]
      [$inst findITerm L] connect $net
      lappend ties $net
    }
  }

  # every input low, the flops on scan and a group clock
  # The flops stay free of dont-touch until the tree is built, since the
  # tree builder stops on a dont-touch sink. The stitch moves each flop to
  # the group clock of its region and puts it on a chain.
  set input_count 0
  foreach inst [$block getInsts] {
    if {![string match "${name}_*" [$inst getName]] || [[$inst getMaster] getName] eq $tie_master} {
      continue
    }
    set is_flop [string match SDFH* [[$inst getMaster] getName]]
    if {$is_flop} {
      incr flop_count
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      if {$is_flop && $pin eq "CLK"} {
        $iterm connect $group_clock
      } elseif {$is_flop && $pin eq "SE"} {
        $iterm connect $scan_enable
      } elseif {$is_flop && $pin eq "SI"} {
        continue
      } else {
        $iterm connect [lindex $ties [expr {$input_count % [llength $ties]}]]
        incr input_count
      }
    }
    if {!$is_flop} {
      $inst setDoNotTouch 1
    }
  }
  foreach net $ties {
    [[$net getFirstOutput] getInst] setDoNotTouch 1
  }
  lassign [dict get $entry box] lx ly hx hy
  utl::info FLW 963 [format "%s at %.2f %.2f to %.2f %.2f" $name [expr {$lx / double($dbu)}] [expr {$ly / double($dbu)}] \
    [expr {$hx / double($dbu)}] [expr {$hy / double($dbu)}]]
}
close $listing
global_connect

# share of the cells and reach over the free sites
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![string match TAPCELL* [$master getName]] && ![string match spare_* [$inst getName]]} {
    incr cell_count
  }
}
set share [expr {100.0 * $spare_count / $cell_count}]
set worst [tcl::mathfunc::max {*}$nearest]
utl::info FLW 964 [format "%d spare cells (%d flops) in %d clusters, %.2f%% of %d cells, every free site within %.1f um of a cluster" \
  $spare_count $flop_count [llength $clusters] $share $cell_count $worst]
if {$worst > $reach} {
  utl::error FLW 965 [format "free sites lie %.1f um from the nearest spare cluster, over %.0f um" $worst $reach]
}
