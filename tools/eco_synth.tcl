# The frozen synthesis script runs unchanged, with its build either recording
# how the operators were built, on the frozen RTL, or following that record, on
# the patched RTL. The new netlist then differs from the base mainly where the
# RTL does, so the patch stays near the change.
rename synthesize frozen_synthesize
proc synthesize {args} {
  if {$::env(SYNTH_CHOICES_MODE) eq "follow"} {
    frozen_synthesize {*}$args -like $::env(SYNTH_CHOICES)
  } else {
    frozen_synthesize {*}$args
    report_choices > $::env(SYNTH_CHOICES)
  }
}

source tools/synth.tcl
