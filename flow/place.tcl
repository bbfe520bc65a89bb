source flow/lib/util.tcl
source flow/lib/floorplan.tcl
source flow/lib/scan.tcl
source flow/$::env(LEVEL)/setup.tcl

load_design
read_constraints
source flow/$::env(LEVEL)/clock.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# every port that switches gets a buffer of its own, and repairs leave these in place;
# the level then places its port buffers and scan latches where they belong
buffer_ports -buffer_cell $port_buffer_cell
source flow/$::env(LEVEL)/eco.tcl

# scan enable tree, where the level builds its own
if {[info exists scan_enable_levels]} {
  build_enable_tree scan_en $scan_enable_levels $scan_enable_root
  global_connect
}

# The functional constraints hold scan_en at 0, so repairs take its tree for idle logic. On the top
# they took out a third of the lowest buffers, hung up to 330 scan enables on one net, whose slew
# sign-off found over the limit, and moved AHB scan enables onto the root, which then missed hold in
# capture mode. The lower levels that a level names keep their buffers and nets.
if {[info exists scan_enable_kept_levels]} {
  set kept 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^scan_en_buffer_([0-9]+)_[0-9]+$} [$inst getName] -> tree_level] && $tree_level < $scan_enable_kept_levels} {
      $inst setDoNotTouch 1
      [[$inst findITerm Y] getNet] setDoNotTouch 1
      incr kept
    }
  }
  puts "scan_en tree: $kept buffers and their nets kept"
}

estimate_parasitics -placement
repair_design {*}[tool_options repair_design] {*}[slew_margin_options]
detailed_placement

estimate_parasitics -placement
repair_timing -setup
detailed_placement
improve_placement

check_placement -verbose
estimate_parasitics -placement
report_timing_summary timing.txt
report_cells cells.txt
save_stage place
write_verilog [stage_file netlist.v]
