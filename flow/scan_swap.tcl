source flow/lib/util.tcl
source flow/lib/floorplan.tcl
source flow/lib/scan.tcl
source flow/$::env(LEVEL)/setup.tcl

load_design

lassign [swap_scan_flops [port_net scan_en] $scan_exclude] swapped kept
global_connect
check_supplies

set channel [open [stage_file swap.txt] w]
puts $channel "scan_flops $swapped"
puts $channel "plain_flops [llength $kept]"
foreach line $kept {
  puts $channel "  $line"
}
close $channel
puts "scan swap: $swapped flops, [llength $kept] left plain"

report_cells cells.txt
save_stage scan
