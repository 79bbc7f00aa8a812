set out $env(SYNTH_OUT)

# LIBRARIES
# The first Liberty file sets the units, so the macros' views come last.
foreach lib $env(SYNTH_LIBS) {
  read_liberty $lib
}
foreach lef $env(SYNTH_LEFS) {
  read_lef $lef
}
set_dont_use $env(SYNTH_DONT_USE)
set_thread_count $env(SYNTH_THREADS)

# SOURCES
set rtl_args [list -top $env(SYNTH_TOP)]
foreach dir $env(SYNTH_INCLUDE) {
  lappend rtl_args -include $dir
}
foreach define $env(SYNTH_DEFINES) {
  lappend rtl_args -define $define
}
read_rtl {*}$rtl_args {*}$env(SYNTH_SOURCES)

# REGISTERS AND CLOCK GATES
# Keep every register of the text under its own name, so the lane-group copies of
# the window row stay apart and the register bits pair one to one with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_clock_gating -off

# CONSTRAINTS
read_sdc -read_dir $env(SYNTH_SDC_DIR) $env(SYNTH_SDC)

synthesize -effort $env(SYNTH_EFFORT) -stages $out/stages

# RESULTS
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate > $out/estimate.txt
write_register_record $out/registers.tsv
write_netlist $out/$env(SYNTH_TOP).v
