source flow/lib/util.tcl
source flow/lib/floorplan.tcl
source flow/$::env(LEVEL)/setup.tcl

load_design
read_constraints
source flow/$::env(LEVEL)/clock.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
check_unconstrained

global_placement -timing_driven -routability_driven -density $place_density

estimate_parasitics -placement
report_timing_summary timing.txt
report_cells cells.txt
save_stage gplace
