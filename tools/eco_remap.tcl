# The patch is built in variants, one a run, for area, for the timing budget
# or for speed beyond it, each with the scarcest spare kinds barred or not,
# and some again from another seed. The spare stage maps and times each, and
# keeps the best. In the last variants each gate counts up to twice its
# library delay, as the x1 spares did with their wires in the first trials,
# so that late inputs pass fewer of them.
set variants {
  {area {}}
  {area {AND4x1_ASAP7_75t_L}}
  {area {AND4x1_ASAP7_75t_L OR2x2_ASAP7_75t_L AND2x2_ASAP7_75t_L}}
  {balanced {}}
  {balanced {AND4x1_ASAP7_75t_L}}
  {balanced {AND4x1_ASAP7_75t_L OR2x2_ASAP7_75t_L AND2x2_ASAP7_75t_L}}
  {speed {}}
  {speed {AND4x1_ASAP7_75t_L}}
  {speed {AND4x1_ASAP7_75t_L OR2x2_ASAP7_75t_L AND2x2_ASAP7_75t_L}}
  {balanced {} 1}
  {balanced {AND4x1_ASAP7_75t_L} 1}
  {speed {} 1}
  {speed {AND4x1_ASAP7_75t_L} 1}
  {speed {} 0 2.0}
  {speed {AND4x1_ASAP7_75t_L} 0 2.0}
  {balanced {} 0 2.0}
  {speed {} 1 2.0}
  {speed {} 0 1.5}
  {balanced {} 0 1.5}
}

set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
set folder $::env(ECO_PATCH_DIR)
set index [lindex $argv 0]
set variant [lindex $variants $index]
lassign [concat $variant [lrange {{} {} 0 1.0} [llength $variant] end]] goal barred_kinds seed derate
set run $folder/remap_$index
file mkdir $run
set spares {
  XOR2x1_ASAP7_75t_L XNOR2x1_ASAP7_75t_L NAND2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L AND2x2_ASAP7_75t_L
  OR2x2_ASAP7_75t_L AND4x1_ASAP7_75t_L AOI21x1_ASAP7_75t_L OAI21x1_ASAP7_75t_L AOI22x1_ASAP7_75t_L
  AO22x1_ASAP7_75t_L OAI22x1_ASAP7_75t_L INVx2_ASAP7_75t_L BUFx2_ASAP7_75t_R
}

foreach vt {R L SL} {
  foreach group {INVBUF_${vt}VT_SS_nldm_220122.lib.gz AO_${vt}VT_SS_nldm_211120.lib.gz OA_${vt}VT_SS_nldm_211120.lib.gz SIMPLE_${vt}VT_SS_nldm_211120.lib.gz SEQ_${vt}VT_SS_nldm_220123.lib} {
    read_liberty $lib_dir/asap7sc7p5t_[subst $group]
  }
}

# spare gate kinds alone
# The tie cells stand for constants, which the spare stage takes from a
# spare tie and, for a 1, an inverter on it.
set ties {TIELOx1_ASAP7_75t_L TIEHIx1_ASAP7_75t_L}
set barred {}
foreach cell [get_lib_cells *] {
  set name [get_property $cell name]
  if {($name ni $spares || $name in $barred_kinds) && $name ni $ties} {
    lappend barred $name
  }
}
set_dont_use $barred

read_verilog $folder/patch.v
link_design eco_patch
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L} -per_port

# The budget gives each input its arrival in the base and each output the time
# its loads are due, so late inputs end near the outputs.
if {$goal eq "area"} {
  synthesize -effort high -goal area
} else {
  read_sdc $folder/patch.sdc
  if {$derate != 1.0} {
    set_timing_derate -late -cell_delay $derate
  }
  synthesize -effort high -goal $goal -seed $seed
}
write_verilog -noattr $run/remap.v
report_cell_usage > $run/remap_cells.txt
report_self_check -steps > $run/remap_proof.txt

# remapped gates in the patch file's terms
set file [open $run/remap.v]
set text [read $file]
close $file
set text [regsub -all {//[^\n]*} $text ""]
set lines {}
set serial 0
foreach statement [split $text ";"] {
  set statement [string trim [regsub -all {\s+} $statement " "]]
  if {[regexp {^assign (\S+) = (\S+)$} $statement -> left right]} {
    if {$right in {1'b0 1'h0}} {
      lappend lines [list constant $left 0]
    } elseif {$right in {1'b1 1'h1}} {
      lappend lines [list constant $left 1]
    } else {
      lappend lines [list alias $left $right]
    }
  } elseif {[regexp {^(\S+) (\S+) \((.*)\)$} $statement -> master instance connections]} {
    if {$master in {module input output wire}} {
      continue
    }
    set pins {}
    foreach {- pin net} [regexp -all -inline {\.(\w+)\s*\(\s*([^)\s]*)\s*\)} $connections] {
      if {$net eq "1'b0" || $net eq "1'b1"} {
        error "gate $instance has a constant pin $pin"
      }
      lappend pins $pin [string trimleft $net \\]
    }
    if {$master in $ties} {
      lappend lines [list constant [lindex $pins 1] [expr {$master eq [lindex $ties 1]}]]
      continue
    }
    lappend lines [list gate eco_gate_$serial $master $pins]
    incr serial
  }
}

set source [open $folder/patch.txt]
set file [open $run/spare_patch.txt w]
foreach line [split [read $source] "\n"] {
  if {$line ne "" && [lindex $line 0] ne "gate"} {
    puts $file $line
  }
}
close $source
foreach line $lines {
  puts $file $line
}
close $file
puts "remapped patch: $serial gates"
