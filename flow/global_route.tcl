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
if {[file exists flow/$::env(LEVEL)/route_eco.tcl]} {
  source flow/$::env(LEVEL)/route_eco.tcl
}
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Overflow stops the stage, with the congestion report and a database to read it on. A
# level may let the first route, which only gives the repairs their wires, keep some
# crowded gcells, and the route after the repairs a handful, which detailed routing must
# then clear without violations.
set overflow [route_globally -congestion_report_file [stage_file congestion_first.rpt] -allow_congestion -verbose]
write_congestion congestion_first.txt $overflow
set first_route_allowance [expr {[info exists first_route_overflow] ? $first_route_overflow : 0}]
if {$overflow > $first_route_allowance} {
  save_stage groute_overflow
  flow_error "global routing left an overflow of $overflow, see congestion.rpt"
}

# the clock wires as routed, longer around the macros than the tree builder's estimate,
# are evened out before the data paths are repaired
estimate_parasitics -global_routing
if {[info exists clock_repair_after_route] && $clock_repair_after_route} {
  run_hook clock_after_route
}

# repair on the routed wires, then route again from the repaired placement
estimate_parasitics -global_routing
report_timing_summary timing_before_repair.txt
repair_design {*}[slew_margin_options]
repair_timing -setup -setup_margin $setup_margin
if {[info exists slew_margin]} {
  repair_design {*}[slew_margin_options]
}
repair_timing -hold -hold_margin $hold_margin {*}[tool_options hold_repair]
repair_hold_in_test_modes $hold_cells
detailed_placement
check_placement -verbose
set overflow [route_globally -congestion_report_file [stage_file congestion.rpt] -allow_congestion -verbose]
write_congestion congestion.txt $overflow
set final_allowance [expr {[info exists repaired_route_overflow] ? $repaired_route_overflow : 0}]
if {$overflow > $final_allowance} {
  save_stage groute_overflow
  flow_error "repairs left an overflow of $overflow, see congestion.rpt"
}

# the kit has no antenna rules, so this only proves that none apply
check_antennas -report_file [stage_file antenna.rpt]

estimate_parasitics -global_routing
report_clock_tree clock.txt $clock_name $macro_master $macro_clock_pins
report_timing_summary timing.txt
report_cells cells.txt
save_stage groute
write_guides [stage_file groute.guide]
