# lockup latches beside their scan_out buffers on the west edge
hold_latches_at_outputs

# Clock muxes with their select inverters: each partition's just above the partition's
# clock pin, and the top's low in the strip west of the macros' channel, so that the tree
# from clk reaches five points close to their loads and the partitions' pins arrive
# together. Where the placer put them, beside the test clock logic at the west end,
# partition 3's clock crossed 330 um of the strip and reached its pin 77 ps after
# partition 0's at FF.
proc move_cell_to {name x y} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    flow_error "no cell $name"
  }
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
}
set part_top [expr {[lindex $partition_origin 1] + [microns [[[[ord::get_db_block] findInst u_part0] getMaster] getHeight]]}]
for {set index 0} {$index < 4} {incr index} {
  lassign [block_pin "u_part$index" clk] layer x y
  move_cell_to "u_clk_mux_p$index.u_cell" $x [expr {$part_top + $partition_halo + 0.5}]
  move_cell_to "u_clk_mux_p$index.u_sel_inv" [expr {$x + 1}] [expr {$part_top + $partition_halo + 0.5}]
}
lassign [core_box] x0 y0 x1 y1
move_cell_to u_clk_mux_top.u_cell [expr {($x0 + $x1) / 2 - 40}] [expr {$part_top + 3}]
move_cell_to u_clk_mux_top.u_sel_inv [expr {($x0 + $x1) / 2 - 39}] [expr {$part_top + 3}]

# The five clock muxes' selects take test_mode through a chain of buffers of their own, one
# beside each mux from west to east, each driving its mux and the next link. On the net that
# placement's rebuffering left, one inverter reached nine select pins across 190 um, with a
# slew of 0.366 ns at SS against the 0.32 ns limit; every mode holds test_mode constant, so
# no repair saw that net's slew. On the 3:1 die the muxes stand 133 um apart, and a BUFx4f
# link reached 0.373 ns there.
set select_cell BUFx12f_ASAP7_75t_R
set select_muxes [lsort -real -index 1 [lmap mux {u_clk_mux_p0 u_clk_mux_p1 u_clk_mux_p2 u_clk_mux_p3 u_clk_mux_top} {
  list $mux [microns [lindex [[[ord::get_db_block] findInst $mux.u_cell] getLocation] 0]]
}]]
set select_net [port_net test_mode]
set link 0
foreach item $select_muxes {
  lassign $item mux mux_x
  set block [ord::get_db_block]
  set cell [$block findInst $mux.u_cell]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $select_cell] "test_mode_select_buffer_$link"]
  set output [odb::dbNet_create $block "test_mode_select_$link"]
  [$buffer findITerm A] connect $select_net
  [$buffer findITerm Y] connect $output
  connect_pin $cell B2 $output
  connect_pin [$block findInst $mux.u_sel_inv] A $output
  lassign [$cell getLocation] x y
  $buffer setLocation [expr {$x + [dbu 2]}] $y
  $buffer setPlacementStatus PLACED
  puts "test_mode select link $link at $mux ([format %.1f $mux_x] um)"
  set select_net $output
  incr link
}
