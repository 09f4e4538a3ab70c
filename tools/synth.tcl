set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out

set_thread_count $::env(THREADS)

# libraries
# the first library sets the units, and the memories come last
read_liberty {*}$::env(SYNTH_LIBS)
set_dont_use $::env(SYNTH_DONT_USE)
read_lef $::env(SYNTH_TECH_LEF) {*}$::env(SYNTH_LEFS)

# design
set boxes {}
foreach module $::env(SYNTH_BLACKBOXES) {
  lappend boxes -blackbox $module
}
set parameters {}
foreach parameter $::env(SYNTH_PARAMETERS) {
  lappend parameters -parameter $parameter
}
read_rtl -top $top {*}$boxes {*}$parameters {*}$::env(SYNTH_RTL)

# registers
# every register of the text keeps its name and cell, so that the sign-off rtl check can pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# clock gates
# instantiated gates stay, and enabled banks get inferred gates of the same cell
set_clock_gating -cells $::env(SYNTH_CLOCK_GATE)

# constraints
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

synthesize -stages $out/equivalence
write_hints $out/equivalence
write_netlist $out/synth.v

report_results > $out/synth.results.txt
report_cell_usage > $out/synth.cells.txt
report_checks -path_count 20 -group_path_count 20 > $out/synth.paths.txt
