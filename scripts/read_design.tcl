set platform $::env(PLATFORM_DIR)
set macros {fakeram_256x64 fakeram7_64x256}

proc check_fault {text} {
  incr ::check_faults
  puts "FAULT: $text"
}
set check_faults 0

proc need_file {path} {
  if {![file readable $path]} {
    puts "FAULT: cannot read $path"
    puts "check: cannot run"
    exit 1
  }
}

# Liberty of one corner (slow SS, typical TT or fast FF) at every threshold,
# with the SRAMs' only view
proc read_corner_libraries {corner} {
  set code [dict get {slow SS typical TT fast FF} $corner]
  set lib_dir $::platform/lib/NLDM
  foreach vt {R L SL} {
    foreach file [list INVBUF_${vt}VT_${code}_nldm_220122.lib.gz AO_${vt}VT_${code}_nldm_211120.lib.gz \
        OA_${vt}VT_${code}_nldm_211120.lib.gz SIMPLE_${vt}VT_${code}_nldm_211120.lib.gz \
        SEQ_${vt}VT_${code}_nldm_220123.lib] {
      need_file $lib_dir/asap7sc7p5t_$file
      read_liberty $lib_dir/asap7sc7p5t_$file
    }
  }
  foreach macro $::macros {
    need_file $lib_dir/$macro.lib
    read_liberty $lib_dir/$macro.lib
  }
}

proc read_layout {def} {
  need_file $def
  read_lef $::platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $::platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $::macros {
    read_lef $::platform/lef/$macro.lef
  }
  read_def $def
}

# The layout's own SPEF where there is one, else wires extracted from a
# routed layout, else placement estimates. Returns which it used.
proc layout_parasitics {spef} {
  source $::platform/setRC.tcl
  if {$spef ne ""} {
    need_file $spef
    read_spef $spef
    return "read from [file tail $spef]"
  }
  set routed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }
  if {$routed} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    return extracted
  }
  estimate_parasitics -placement
  return estimated
}

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
