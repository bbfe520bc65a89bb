# keep the reset gates of synthesis, so that the layout netlist stays provable against the RTL
proc hook_after_load {} {
  set_opt_config -keep_reset_gates 1
}

# scan_en and test_mode sit under case analysis in the functional constraints, and would
# otherwise keep every load on one unbuffered net
proc options_repair_design {} {
  return -case_ports
}

# the tree builder spends skew on timing unless it is bounded, and takes its slew aim
# from the libraries unless given one
proc options_clock_tree_synthesis {} {
  return [list -max_skew $::clock_max_skew -max_slew $::clock_max_slew]
}
