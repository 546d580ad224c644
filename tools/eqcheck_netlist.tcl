read_db $::env(PLACED_ODB)
set block [ord::get_db_block]

# The RTL ties the scan outputs low and the chains drive them, so both sides
# of the proof leave them out.
foreach bterm [$block getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}

# eqcheck takes the four group gates for four clocks, so the clock sinks that
# placement moved to another group go back to their RTL group in this copy.
# With scan_en low every group gate is open, and scripts/check_floorplan.tcl
# holds each sink to the gate of its group.
set by_name {}
foreach inst [$block getInsts] {
  dict set by_name [string map {\\ ""} [$inst getName]] $inst
}
set gate_nets {}
set restored 0
set groups [open $::env(SCAN_GROUPS)]
set lines [split [read $groups] "\n"]
close $groups
foreach line $lines {
  if {[regexp {^group (\d+) (\S+)} $line -> group gate]} {
    dict set gate_nets $group [[[dict get $by_name $gate] findITerm GCLK] getNet]
  }
}
foreach line $lines {
  if {[regexp {^sink (\d+) (\S+)/(\S+) \d+ (\d+)$} $line -> group name pins origin] && $group != $origin} {
    foreach pin [split $pins ,] {
      set iterm [[dict get $by_name $name] findITerm $pin]
      $iterm disconnect
      $iterm connect [dict get $gate_nets $origin]
    }
    incr restored
  }
}
puts "clock sinks returned to their RTL group: $restored"
write_verilog $::env(CANDIDATE)
