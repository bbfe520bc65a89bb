source flow/lib/util.tcl

foreach name {TOP_NETLIST PART_NETLIST TOP_SPEF PART_SPEF MODE_SDC} {
  if {![file isfile $::env($name)]} {
    flow_error "missing input $::env($name)"
  }
}
if {$::env(CLOCKS) ni {ideal propagated}} {
  flow_error "clocks are ideal or propagated, not $::env(CLOCKS)"
}

# both levels' netlists, linked under the top at one corner
foreach lib $::env(LIBS_$::env(CORNER)) {
  read_liberty $lib
}
read_verilog $::env(PART_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design seafarer_vrf

# parasitics of each level, one partition file for all four copies
read_spef $::env(TOP_SPEF)
foreach part {u_part0 u_part1 u_part2 u_part3} {
  read_spef -path $part $::env(PART_SPEF)
}

# Port budgets follow the tree once there is one. Each names as its reference the register
# nearest the clock's mean arrival, chosen when the constraints are read, so they are read
# after the parasitics, as sign-off reads them: read before, the choice rests on arrivals
# without wires, and on the layouts of commit 50234c8 it named a top register 3.9 ps earlier
# than sign-off's choice at FF, which read the load-return inputs in the test modes 3.9 ps worse.
if {$::env(CLOCKS) eq "propagated"} {
  set ::clock_tree_built 1
}
read_constraints $::env(MODE_SDC)
if {$::env(CLOCKS) eq "propagated"} {
  set_propagated_clock [all_clocks]
}

# the layouts read, each with the time it was written, for the report
proc write_inputs {channel} {
  foreach {key name} {top_netlist TOP_NETLIST top_spef TOP_SPEF part_netlist PART_NETLIST part_spef PART_SPEF} {
    puts $channel "input $key [file mtime $::env($name)] $::env($name)"
  }
}
