source flow/lib/util.tcl
source flow/lib/floorplan.tcl
source flow/$::env(LEVEL)/setup.tcl

set corner $::env(CORNER)
load_design $corner
read_constraints $::env(VIEW_SDC)
source flow/$::env(LEVEL)/clock.tcl
estimate_parasitics -placement

set name $::env(LEVEL)
set view [string tolower $corner]
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers [stage_file $name.lef]
}
write_timing_model -library_name ${name}_$view -cell_name $name [stage_file ${name}_$view.lib]
