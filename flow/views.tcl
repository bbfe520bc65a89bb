source flow/lib/util.tcl
source flow/lib/floorplan.tcl
source flow/lib/route.tcl
source flow/$::env(LEVEL)/setup.tcl

# one corner a session: with several loaded, every view would take the slow corner's
# clock-to-output times
set corner $::env(CORNER)
load_design $corner
source flow/$::env(LEVEL)/clock.tcl
set ::clock_tree_built 1
read_constraints $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF_FILE)

set name $::env(LEVEL)
set view [string tolower $corner]
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers [stage_file $name.lef]
}
write_timing_model -library_name ${name}_$view -cell_name $name [stage_file ${name}_$view.lib]
