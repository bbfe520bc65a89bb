source flow/lib/util.tcl
source flow/lib/floorplan.tcl
source flow/$::env(LEVEL)/setup.tcl

load_design
read_constraints
source flow/$::env(LEVEL)/floorplan.tcl

check_macros $macro_orientations
if {![all_pins_placed]} {
  flow_error "ports left unplaced"
}
check_supplies
report_cells cells.txt
save_stage floorplan
