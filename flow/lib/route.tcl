# behind the tree, clocks are propagated and port budgets count from the built tree
proc read_clocked_constraints {} {
  set ::clock_tree_built 1
  read_constraints
  set_propagated_clock [all_clocks]
}

# global route that keeps the router's summary and returns its total overflow
proc route_globally {args} {
  with_output_to_variable text {global_route {*}$args}
  puts -nonewline $text
  if {![regexp -line {^Total\s+\d+\s+\d+\s+[0-9.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $text -> overflow]} {
    flow_error "no congestion summary in the global router's output"
  }
  return $overflow
}

proc write_congestion {name overflow} {
  set channel [open [stage_file $name] w]
  puts $channel "overflow $overflow"
  close $channel
}

# markers in the detailed router's report, one a violation. The router writes the file
# even when it is clean, so a missing one means the route did not finish.
proc count_route_violations {file} {
  if {![file exists $file]} {
    flow_error "the detailed router wrote no report to $file"
  }
  set channel [open $file]
  set count [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
  return $count
}

# Hold is repaired in the test modes too, whose constraints time the scan paths on the
# group clocks, and the functional constraints are read again afterwards. Buffers pad these
# paths, not the delay cells, to the level's test margin (none unless it sets one): the scan
# inputs also carry a functional setup budget, and the delay cells are about two and a half
# times slower at SS than at FF.
proc repair_hold_in_test_modes {delay_cells} {
  set_dont_use $delay_cells
  foreach sdc [env_list TEST_SDC_FILES] {
    read_constraints $sdc
    set_propagated_clock [all_clocks]
    repair_timing -hold -hold_margin [expr {[info exists ::test_hold_margin] ? $::test_hold_margin : 0}] {*}[tool_options hold_repair]
  }
  unset_dont_use $delay_cells
  read_clocked_constraints
}

# parasitics of the saved DEF, extracted in a separate session of the open extractor
proc extract_to_spef {def spef log} {
  set ::env(DEF_FILE) $def
  set ::env(SPEF_FILE) $spef
  if {[catch {exec openroad -no_splash -no_init -threads 1 -exit flow/scripts/extract.tcl > $log 2>@1}]
      || ![file exists $spef]} {
    flow_error "extraction failed, see $log"
  }
  puts "extracted $def into $spef"
}
