# Changes to the placed top with its clock trees, ahead of the first global route and the
# repairs on it. Both are made here, not at placement, so that the placement that routes
# with no violations stays as it is: made at placement they moved enough cells that
# detailed routing stayed between 27 and 50 violations for 20 minutes.
set block [ord::get_db_block]

# The clock muxes' select links keep their cells. Every mode holds test_mode constant, so
# no repair times their nets, and a repair at this stage made the first link, a BUFx12f,
# an HB1xp67, whose net then reached 0.337 ns at SS in sign-off against 0.32 ns.
set links 0
foreach inst [$block getInsts] {
  if {[string match test_mode_select_buffer_* [$inst getName]]} {
    $inst setDoNotTouch 1
    incr links
  }
}
if {$links != 5} {
  flow_error "expected 5 test_mode select links, found $links"
}

# Setup repair at placement took out the buffers of lr_valid and pair_valid, and sign-off's
# electrical check then found lr_valid meeting logic with no buffer. Those inputs get a buffer
# again, which no later repair removes or resizes.
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
buffer_ports -inputs -buffer_cell $port_buffer_cell
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    $inst setDoNotTouch 1
    puts "port buffer put back: [$inst getName] on [[[$inst findITerm A] getNet] getName]"
  }
}
