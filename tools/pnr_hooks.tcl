# keep the reset gates of synthesis, so that the layout netlist stays provable against the RTL
proc hook_after_load {} {
  set_opt_config -keep_reset_gates 1
  # A level may turn off the buffering against switching neighbours, which no limit asks
  # for and which filled the top's south strip, and may have its trees evened out on routes.
  if {[info exists ::noise_cures] && !$::noise_cures} {
    set_signoff_parts -noise_cures 0
  }
  if {[info exists ::even_clock_trees] && $::even_clock_trees} {
    set_signoff_parts -even_trees 1
  }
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

# the routed tree, rerouted where its skew has grown, with the bounds the builder had
proc hook_clock_after_route {} {
  repair_clock_tree -max_skew $::clock_max_skew -max_slew $::clock_max_slew -judge_by worst_slack
}

# repair on extracted wires, with the level's setup and hold margins in every mode; each round
# is routed and extracted again and kept only if it gains
proc hook_routed_repair {} {
  repair_routed_timing -setup_margin $::setup_margin -hold_margin $::hold_margin \
    -extract_args [list -ext_model_file $::env(RCX_RULES)] -hold_args [list -hold_margin $::hold_margin -hold_missed_only]
}

# Hold repair pads only the ends that miss the margin. By default it also pads ends that
# already meet it, to keep slack in hand, and in the partition's test modes three failing
# ends grew into 596 buffers that way.
proc options_hold_repair {} {
  return -hold_missed_only
}
