source flow/scripts/flat_design.tcl

with_output_to_variable annotation {report_parasitic_annotation}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  flow_error "cannot read the parasitic annotation report"
}

set report [open $::env(REPORT_FILE) w]
puts $report "mode $::env(MODE)"
puts $report "corner $::env(CORNER)"
puts $report "clocks $::env(CLOCKS)"
write_inputs $report
puts $report "unannotated_drivers $unannotated"
# to a femtosecond, so that a miss of a few femtoseconds does not read as -0.0 and pass
puts $report "setup_wns_ps [format %.3f [worst_slack -max]]"
puts $report "setup_tns_ps [format %.3f [total_negative_slack -max]]"
puts $report "hold_wns_ps [format %.3f [worst_slack -min]]"
puts $report "hold_tns_ps [format %.3f [total_negative_slack -min]]"
close $report

set stem [file rootname $::env(REPORT_FILE)]
report_checks -path_delay max -group_path_count 20 -format end > $stem.setup_ends.rpt
report_checks -path_delay min -group_path_count 20 -format end > $stem.hold_ends.rpt
report_checks -path_delay max -format full_clock_expanded > $stem.setup_path.rpt
report_checks -path_delay min -format full_clock_expanded > $stem.hold_path.rpt
