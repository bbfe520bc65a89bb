source flow/scripts/flat_design.tcl

# rising clock arrival at a clock pin: clock, early, late
proc rise_arrival {pin} {
  with_output_to_variable text {report_arrival -digits 3 $pin}
  set found {}
  foreach line [split $text \n] {
    if {[regexp {^\((\S+) \^\) r (\S+):(\S+) f } $line -> clock early late] && $early ne "---"} {
      lappend found [list $clock $early $late]
    }
  }
  return $found
}

set report [open $::env(REPORT_FILE) w]
puts $report "corner $::env(CORNER) mode_sdc $::env(MODE_SDC)"
write_inputs $report

set count 0
foreach pin [all_registers -clock_pins -edge_triggered] {
  set cell [$pin instance]
  set kind flop
  if {[get_property $cell is_macro]} {
    set kind macro
  } elseif {[string match *clock_gate* [get_full_name $pin]] || [string match *u_gate* [get_full_name $pin]] || [string match "ICG*" [get_property $cell ref_name]]} {
    set kind gate
  }
  foreach arrival [rise_arrival $pin] {
    lassign $arrival clock early late
    puts $report "sink $kind $clock $early $late [get_full_name $pin] [get_property $cell ref_name]"
    incr count
  }
}

puts $report "sinks $count"
close $report
