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
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# any overflow stops the stage, with the congestion report and a database to read it on
set overflow [route_globally -congestion_report_file [stage_file congestion.rpt] -allow_congestion -verbose]
write_congestion congestion.txt $overflow
if {$overflow > 0} {
  save_stage groute_overflow
  flow_error "global routing left an overflow of $overflow, see congestion.rpt"
}

# repair on the routed wires, then route again from the repaired placement
estimate_parasitics -global_routing
report_timing_summary timing_before_repair.txt
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
repair_hold_in_test_modes $hold_cells
detailed_placement
check_placement -verbose
set overflow [route_globally -congestion_report_file [stage_file congestion.rpt] -allow_congestion -verbose]
write_congestion congestion.txt $overflow
if {$overflow > 0} {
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
