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
