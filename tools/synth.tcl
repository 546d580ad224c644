set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
set out $::env(SYNTH_DIR)
file mkdir $out

set_thread_count $::env(SYNTH_THREADS)

# slow corner at three thresholds
# The first library sets the units, so the cells (ps, fF) come before the
# SRAMs (ns, pF).
foreach vt {R L SL} {
  foreach group {INVBUF_${vt}VT_SS_nldm_220122.lib.gz AO_${vt}VT_SS_nldm_211120.lib.gz OA_${vt}VT_SS_nldm_211120.lib.gz SIMPLE_${vt}VT_SS_nldm_211120.lib.gz SEQ_${vt}VT_SS_nldm_220123.lib} {
    read_liberty $lib_dir/asap7sc7p5t_[subst $group]
  }
}
foreach macro $::env(SYNTH_MACROS) {
  read_liberty $lib_dir/$macro.lib
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(SYNTH_MACROS) {
  read_lef $platform/lef/$macro.lef
}
flow_source $platform/setRC.tcl

# Flops without a scan twin (DFFHQx4, the asynchronous and falling-edge ones)
# are barred, because the layout swaps every flop for SDFH.
set_dont_use $::env(SYNTH_DONT_USE)

set parameters {}
foreach assignment $::env(SYNTH_PARAMETERS) {
  lappend parameters -parameter $assignment
}
read_rtl -top $::env(SYNTH_TOP) {*}$parameters $::env(SYNTH_SOURCES)

# registers as the RTL names them, stored uninverted, for the proofs
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Paths get 5% more than the layout's derate, as a margin for placement.
set_layout_estimate -figures {derate 0.05}

# Instantiated clock gates stay; dont_touch also keeps a gate whose enable
# turns out to be constant.
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

# The ring clock mux is built from kit cells so that case analysis on its
# select stops one clock; resizing or merging them would undo that.
set_dont_touch [get_cells -hierarchical {*u_clock_select *u_select_inverter}]

synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages

write_netlist $out/mie.v
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate -path_count 4 > $out/estimate.txt
write_register_record $out/registers.tsv
