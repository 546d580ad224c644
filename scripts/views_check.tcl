source scripts/read_design.tcl
set views $::env(VIEWS_DIR)
set step $::env(VIEWS_STEP)
set modes {func shift capture}

proc read_text {path} {
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

proc finish {what} {
  if {$::check_faults} {
    puts "views: $what: $::check_faults faults"
    exit 1
  }
  puts "views: $what: pass"
}

# every view present and not empty
if {$step eq "macro"} {
  set files {mie.gds mie.lef mie_slow.lib mie_fast.lib mie.v mie.spef mie.sdc mie.def scan_chains.txt scan_groups.txt}
  foreach mode $modes {
    lappend files mie_$mode.sdc
  }
  foreach name $files {
    if {![file readable $views/$name] || [file size $views/$name] == 0} {
      check_fault "$views/$name is missing or empty"
    }
  }
  if {$check_faults} {
    finish "views present"
  }
  set file [open $views/mie.gds rb]
  binary scan [read $file 4] H8 header
  close $file
  if {$header ne "00060002"} {
    check_fault "mie.gds does not start with a GDSII header record"
  }
}

# abstract
read_lef $platform/lef/asap7_tech_1x_201209.lef
if {$step eq "macro"} {
  read_lef $views/mie.lef
  set master [[ord::get_db] findMaster mie]
  if {$master eq "NULL"} {
    check_fault "mie.lef has no macro mie"
    finish abstract
  }
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]

  # outline against the layout's die
  set file [open $views/mie.def]
  set head [read $file 65536]
  close $file
  if {![regexp {DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $head -> lx ly ux uy]} {
    check_fault "mie.def has no DIEAREA"
    finish abstract
  }
  set def_units 1000
  set width [expr {round(($ux - $lx) * double($dbu) / $def_units)}]
  set height [expr {round(($uy - $ly) * double($dbu) / $def_units)}]
  if {[$master getWidth] != $width || [$master getHeight] != $height || [$master getType] ne "BLOCK"} {
    check_fault "mie.lef is a [$master getType] of [$master getWidth] x [$master getHeight], the die [expr {$ux - $lx}] x [expr {$uy - $ly}] at $def_units a micron"
  }

  # signal pins on the edges and layers of the integration note's table
  set sides {
    south {mc_*}
    north {ee_* clk_core}
    west {ring_* clk_ring rst_ring_n irq_fault}
    east {rst_core_n test_mode scan_en scan_in* scan_out*}
  }
  set side_layers {south {M5 M7} north {M5 M7} west {M4 M6} east {M4 M6}}
  set signal_pins {}
  foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    dict set signal_pins $name [string tolower [$mterm getIoType]]
    set side ""
    dict for {edge patterns} $sides {
      foreach pattern $patterns {
        if {$side eq "" && [string match $pattern $name]} {
          set side $edge
        }
      }
    }
    if {$side eq ""} {
      check_fault "pin $name has no edge in the pin table"
      continue
    }
    set shapes 0
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        incr shapes
        set layer [[$box getTechLayer] getName]
        set on_edge [dict get [list south [expr {[$box yMin] == 0}] north [expr {[$box yMax] == $height}] \
          west [expr {[$box xMin] == 0}] east [expr {[$box xMax] == $width}]] $side]
        if {$layer ni [dict get $side_layers $side] || !$on_edge} {
          check_fault "pin $name has a shape on $layer off the $side edge or its layers"
        }
      }
    }
    if {!$shapes} {
      check_fault "pin $name has no shape"
    }
  }

  # VDD and VSS on M9 under every bump
  # The bumps are 20 um pads on a 50 um checkerboard from 25 um inside the
  # lower-left corner, VDD first.
  set pitch 50.0
  set start 25.0
  set half_pad 10.0
  set bumps 0
  for {set column 0} {$start + $column * $pitch < $width / double($dbu)} {incr column} {
    for {set row 0} {$start + $row * $pitch < $height / double($dbu)} {incr row} {
      set net [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
      set x [expr {($start + $column * $pitch) * $dbu}]
      set y [expr {($start + $row * $pitch) * $dbu}]
      set half [expr {$half_pad * $dbu}]
      set mterm [$master findMTerm $net]
      set under 0
      if {$mterm ne "NULL"} {
        foreach mpin [$mterm getMPins] {
          foreach box [$mpin getGeometry] {
            if {[[$box getTechLayer] getName] eq "M9" && [$box xMax] > $x - $half && [$box xMin] < $x + $half
                && [$box yMax] > $y - $half && [$box yMin] < $y + $half} {
              incr under
            }
          }
        }
      }
      if {!$under} {
        check_fault [format "no %s pin shape on M9 under the %s bump at %.0f %.0f um" $net $net \
          [expr {$x / $dbu}] [expr {$y / $dbu}]]
      }
      incr bumps
    }
  }
  foreach net {VDD VSS} type {POWER GROUND} {
    set mterm [$master findMTerm $net]
    if {$mterm eq "NULL" || [$mterm getSigType] ne $type} {
      check_fault "mie.lef has no $type pin $net"
    }
  }

  # every routing layer blocked over the outline
  set blocked {}
  foreach box [$master getObstructions] {
    if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= $width && [$box yMax] >= $height} {
      lappend blocked [[$box getTechLayer] getName]
    }
  }
  foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getType] eq "ROUTING" && [regexp {^M[0-9]+$} [$layer getName]] && [$layer getName] ni $blocked} {
      check_fault "mie.lef leaves [$layer getName] open inside the outline"
    }
  }
  puts [format "views: abstract %.3f x %.3f um, %d signal pins, %d bumps on M9, metal blocked on %s" \
    [expr {$width / double($dbu)}] [expr {$height / double($dbu)}] [dict size $signal_pins] $bumps \
    [lsort -unique [lsearch -all -inline -regexp $blocked {^M[0-9]+$}]]]

  # timing models: the abstract's pins and directions in both
  define_corners slow fast
  foreach corner {slow fast} {
    read_liberty -corner $corner $views/mie_$corner.lib
    set lib_pins {}
    foreach pin [get_lib_pins mie_$corner/mie/*] {
      if {![$pin is_bus] && ![$pin is_pwr_gnd]} {
        dict set lib_pins [get_name $pin] [get_property $pin direction]
      }
    }
    dict for {name direction} $signal_pins {
      if {![dict exists $lib_pins $name]} {
        check_fault "mie_$corner.lib has no pin $name"
      } elseif {[dict get $lib_pins $name] ne $direction} {
        check_fault "mie_$corner.lib has $name as [dict get $lib_pins $name], mie.lef as $direction"
      }
    }
    foreach name [dict keys $lib_pins] {
      if {![dict exists $signal_pins $name]} {
        check_fault "mie_$corner.lib has a pin $name that mie.lef lacks"
      }
    }
  }

  # the block as a macro in a small top, a path into it and one out of it
  # at each corner
  read_verilog tests/cases/views/views_top.v
  link_design views_top
  set instance [[ord::get_db_block] findInst u_mie]
  if {$instance eq "NULL" || ![[$instance getMaster] isBlock]} {
    check_fault "u_mie of the top is not linked to the block's abstract"
  }
  read_sdc tests/cases/views/views_top.sdc
  foreach corner {slow fast} {
    foreach pin {u_mie/mc_rd_valid u_mie/irq_fault} {
      foreach delay {max min} {
        set paths [find_timing_paths -through [get_pins $pin] -path_delay $delay -scenes $corner]
        if {![llength $paths]} {
          check_fault "no $delay path through $pin at $corner from mie_$corner.lib"
          continue
        }
        puts [format "views: %s %s path through %s, slack %.1f ps" $corner $delay $pin [get_property [lindex $paths 0] slack]]
      }
    }
  }
  finish "abstract and timing models"
}

# Each mode's constraints read alone against the netlist. The kit's own
# Liberty warns of timing groups on output pins, which is no fault of the
# views, so that message alone is held back while it is read.
if {$step in $modes} {
  set sdc $views/mie_$step.sdc
  need_file $sdc
  need_file $views/mie.v
  set lines 0
  foreach line [split [read_text $sdc] \n] {
    incr lines
    if {[regexp {^\s*(source|set|foreach|if)\s|/opt/signoff|at_mean_arrival|mean_clock_arrival|\[expr} $line]} {
      check_fault "mie_$step.sdc line $lines is not resolved: [string range $line 0 100]"
    }
  }
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $macros {
    read_lef $platform/lef/$macro.lef
  }
  suppress_message STA 1212
  read_corner_libraries slow
  unsuppress_message STA 1212
  read_verilog $views/mie.v
  link_design mie
  read_sdc $sdc
  sta::find_timing
  puts "views: mie_$step.sdc: [llength [all_clocks]] clocks, [llength [all_inputs]] inputs, [llength [all_outputs]] outputs"

  # the netlist's ports against the abstract's
  read_lef -library $views/mie.lef
  set master [[ord::get_db] findMaster mie]
  set ports 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    incr ports
    set mterm [expr {$master eq "NULL" ? "NULL" : [$master findMTerm [$bterm getName]]}]
    if {$mterm eq "NULL" || [$mterm getIoType] ne [$bterm getIoType]} {
      check_fault "port [$bterm getName] of mie.v has no pin of its direction in mie.lef"
    }
  }
  if {$master eq "NULL" || $ports != [llength [lsearch -all -not -inline -regexp \
      [lmap mterm [$master getMTerms] {$mterm getSigType}] {^(POWER|GROUND)$}]]} {
    check_fault "mie.v has $ports signal ports, mie.lef a different number"
  }
  finish "netlist with mie_$step.sdc"
}
