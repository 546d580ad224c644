# A copy of the ECO layout for the proof: the spare flops that carry new
# registers take their names, so that the checker pairs them, and dont_touch
# is lifted, because the netlist script moves clock sinks back to their RTL
# group. The groups file gets the same names.
read_db $::env(ECO_ODB)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}

set renamed {}
set file [open $::env(ECO_SPARE_REGISTERS)]
foreach line [split [read $file] "\n"] {
  if {$line eq ""} {
    continue
  }
  lassign $line spare register rtl group origin
  [$block findInst $spare] rename $register
  dict set renamed $spare [list [string map {\\ ""} $register] $group $origin]
}
close $file

# Unused spare flops stay on their group, since nothing reads them.
set source [open $::env(SCAN_GROUPS)]
set file [open $::env(ECO_GROUPS) w]
foreach line [split [read $source] "\n"] {
  if {[regexp {^sink \d+ (spare_[^/]+)/} $line -> spare]} {
    if {[dict exists $renamed $spare]} {
      lassign [dict get $renamed $spare] register group origin
      puts $file "sink $group $register/CLK 1 $origin"
    }
    continue
  }
  puts $file $line
}
close $source
close $file
write_db $::env(ECO_FREE_ODB)
