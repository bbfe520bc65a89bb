source flow/scripts/flat_design.tcl

set report [open $::env(REPORT_FILE) w]
puts $report "corner $::env(CORNER)"
puts $report "clocks $::env(CLOCKS)"
write_inputs $report

# edge and arrival spread of each scan group at its register clock pins
foreach clock [get_clocks scan_clk_*] {
  set name [get_name $clock]
  set period [expr {[$clock period] * 1e12}]
  set rise [expr {[lindex [$clock waveform] 0] * 1e12}]
  set registers [llength [all_registers -clock $clock -edge_triggered -clock_pins]]
  if {$::env(CLOCKS) eq "propagated"} {
    with_output_to_variable text {report_clock_latency -clock $name -digits 1}
    set rising [lindex [split [string map {"fall -> fall" \x01} $text] \x01] 0]
    if {![regexp -line {^\s*(-?[0-9.]+)\s+(-?[0-9.]+) latency$} $rising -> early late]} {
      flow_error "cannot read the clock latency of $name"
    }
  } else {
    set early 0.0
    set late 0.0
  }
  puts $report [format "group %s period_ps %.1f rise_ps %.1f early_ps %.1f late_ps %.1f registers %d" \
    $name $period $rise $early $late $registers]
}

# hold into every scan input: flop to flop inside a group, and lockup latch to the next group
set latches [get_cells -hierarchical -filter "ref_name =~ DLL*"]
set scan_inputs [concat [get_pins -hierarchical */SI] [get_pins -of_objects $latches -filter "name == D"]]
set worst [find_timing_paths -path_delay min -to $scan_inputs -group_path_count 1 -sort_by_slack]
set failing [find_timing_paths -path_delay min -to $scan_inputs -slack_max 0 -group_path_count 100000 \
  -endpoint_path_count 1]
if {![llength $worst]} {
  flow_error "no hold check reaches the scan inputs"
}
set path [lindex $worst 0]
puts $report [format "scan_hold worst_ps %.1f failing %d inputs %d endpoint %s" \
  [expr {[get_property $path slack]}] [llength $failing] [llength $scan_inputs] \
  [get_full_name [get_property $path endpoint]]]
close $report

set stem [file rootname $::env(REPORT_FILE)]
report_checks -path_delay min -to $scan_inputs -group_path_count 10 -format end > $stem.scan_hold_ends.rpt
report_checks -path_delay min -to $scan_inputs -format full_clock_expanded > $stem.scan_hold_path.rpt
