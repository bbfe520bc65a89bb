set out $::env(SYNTH_DIR)
file mkdir $out
set_thread_count $::env(THREADS)

# libraries: the first sets the units, the macro view comes last
foreach lib $::env(LIBS_SS) {
  read_liberty $lib
}
set_dont_use $::env(DONT_USE)
set_tie_cells -high $::env(TIE_HIGH) -low $::env(TIE_LOW)

read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEFS) {
  read_lef $lef
}

# registers stay one for one with the RTL, so that sign-off and the equivalence check can pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs $::env(RESETS)

foreach box $::env(BOXES) {
  read_rtl -blackbox $box
}
read_rtl -top $::env(LEVEL) {*}$::env(RTL_FILES)
# constraints may source helpers that sign-off ships
read_sdc -read_dir $::env(SDC_HELPER_DIR) $::env(SDC_FILE)

# Speed effort buys every stage about 250 ps at SS for some 3% more cells. The top trades period
# for cells instead: its exact age ranks took it to 47,776 cells under speed effort, over the
# 45,000 that the size check allows.
if {$::env(LEVEL) eq "seafarer_vrf"} {
  synthesize -effort high -tradeoff 0.15 -stages $out/stages
} else {
  synthesize -effort high -goal speed -stages $out/stages
}

report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate > $out/estimate.txt
report_checks -path_count 50 > $out/paths.txt
write_netlist $out/netlist.v
