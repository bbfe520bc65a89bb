source flow/lib/util.tcl
source flow/lib/floorplan.tcl
source flow/lib/clock.tcl
source flow/lib/route.tcl
source flow/$::env(LEVEL)/setup.tcl

load_design {SS FF}
unset_dont_use $hold_cells
read_constraints
source flow/$::env(LEVEL)/clock.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# register tree, with the macro clock pins set aside
lassign [detach_macro_clocks $macro_master $macro_clock_pins] macro_root macro_clocks
clock_tree_synthesis -buf_list $clock_buffers {*}[tool_options clock_tree_synthesis]
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
estimate_parasitics -placement

# early branch for the macros
hang_macro_clocks $macro_root $macro_clocks $clock_name $macro_clock_corner $macro_clock_lead \
  $macro_clock_buffer $macro_clock_reach
global_connect
detailed_placement

# port budgets count from the built tree
read_constraints
estimate_parasitics -placement
report_clock_tree clock.txt $clock_name $macro_master $macro_clock_pins

# slew on the wires of the tree and the macro branch, for a level that keeps a margin
if {[info exists slew_margin]} {
  repair_design {*}[slew_margin_options]
}
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin {*}[tool_options hold_repair]
repair_hold_in_test_modes $hold_cells
detailed_placement
improve_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_tree clock.txt $clock_name $macro_master $macro_clock_pins
report_timing_summary timing.txt
report_cells cells.txt
save_stage cts
write_verilog [stage_file netlist.v]
