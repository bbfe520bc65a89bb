source flow/lib/util.tcl
source flow/lib/floorplan.tcl
source flow/lib/clock.tcl
source flow/lib/route.tcl
source flow/$::env(LEVEL)/setup.tcl

load_design {SS FF}
unset_dont_use $hold_cells
source flow/$::env(LEVEL)/clock.tcl
read_clocked_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers

# Repair on extracted wires, in rounds that reroute only what they touch and are undone if
# they lose. The functional mode goes first; the test modes then need hold alone, since
# their clocks are slow.
if {[info exists routed_repair] && $routed_repair} {
  run_hook routed_repair
  foreach sdc [env_list TEST_SDC_FILES] {
    read_constraints $sdc
    set_propagated_clock [all_clocks]
    run_hook routed_repair
  }
  read_clocked_constraints
}

detailed_route -output_drc [stage_file repair_drc.rpt] -verbose 1 {*}[tool_options detailed_route]
set violations [count_route_violations [stage_file repair_drc.rpt]]
set channel [open [stage_file repair.txt] w]
puts $channel "router_violations $violations"
close $channel

extract_parasitics -ext_model_file $::env(RCX_RULES)
report_timing_summary timing.txt
report_cells cells.txt
save_stage repair
if {$violations > 0} {
  flow_error "routing after the repairs left $violations violations, see repair_drc.rpt"
}
