source flow/lib/util.tcl
source flow/lib/floorplan.tcl
source flow/lib/clock.tcl
source flow/lib/route.tcl
source flow/$::env(LEVEL)/setup.tcl

load_design {SS FF}
source flow/$::env(LEVEL)/clock.tcl
read_clocked_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers

detailed_route -output_drc [stage_file route_drc.rpt] -verbose 1 {*}[tool_options detailed_route]
set violations [count_route_violations [stage_file route_drc.rpt]]
set channel [open [stage_file route.txt] w]
puts $channel "router_violations $violations"
close $channel
puts "detailed route: $violations violations"

estimate_parasitics -global_routing
report_timing_summary timing.txt
report_cells cells.txt
save_stage route
if {$violations > 0} {
  flow_error "detailed routing left $violations violations, see route_drc.rpt"
}
