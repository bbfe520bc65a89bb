# die and core, 3:1; the partitions' edges and the macros sit on multiples of 0.144 um in x
# and 2.16 um in y, where the tracks of M3 to M6 and the rows of both levels line up. The
# pair-buffer macros stand at the north edge of the strip and block M2 to M4 across half
# of its height, so the strip keeps 32 um of rows under them for the horizontal wires
# from the issue logic to the far partitions. With 22 um the horizontal layers overflowed
# there after repair, and with 24 um detailed routing stalled round the macros.
set die_area {0 0 526.752 174.96}
set core_area {0.864 0.54 525.906 174.42}

# partitions in a row above the strip of south port buffers
set partition_master vrf_part
set partition_origin {0.864 4.32}
set partition_pitch 133.2
set partition_halo 0.54
set row_min_width 7.0

# pair-buffer macros upright at the middle of the north strip, facing their channel
set macro_master fakeregfile_128x64
set macro_grid 2.16
set macro_halo 0.54
# The channel takes the whole north row of 145 pins at 0.108 um, so that no pin stands above
# a macro, where its wire would have to run along the edge to get round it. It is as wide as
# eight M7 strap pitches less a macro, so that the core's M7 pairs run over the middle of each
# macro and through the channel, and none beside a macro edge. The pair heads, the readiness
# logic and the head multiplexers spread over about 190 um round the macros. With a channel
# of 24.04 um the east-west wires between them crowded the rows under the west macro, where
# detailed routing stopped at 12,650 violations; with 80.44 um they routed clean.
set macro_channel 80.44
set macro_orientations {R0 MY}

# each macro's back edge on a multiple of 0.144 um, as in the partition, where other
# positions left violations at the macro pins that the router could not mend
set macro_track_pitch 0.144

# routing and placement
set signal_layers M2-M7
set clock_layers M4-M7
set pin_layers_vertical {M3 M5}
set pin_layers_horizontal {M4}
set north_pin_pitch 0.108
set west_pin_pitch 0.192
set place_density 0.42
set port_buffer_cell BUFx2_ASAP7_75t_L
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# repair after the tree, with the kit's delay cells for hold as in the partition
set setup_margin 10

# Hold repair aims just under zero, in every mode. The constraints already hold 10 ps of hold
# uncertainty, and a margin of zero or more has the repair pad every end that meets hold
# narrowly, which took 2,581 buffers in capture mode where no end failed.
set hold_margin -0.1
set test_hold_margin -0.1

# On the routed wires the repair aims at +6 ps. With +2 ps, flat timing of the block missed
# hold on the top's load-return port paths in the test modes by 2.4 ps at FF; that check
# then read the constraints before the parasitics, which names an earlier reference register
# than sign-off does (3.9 ps earlier on the layouts of commit 50234c8). This session, with
# SS and FF loaded together, reads those paths about 0.9 ps better than FF alone.
if {[string match *8_repair [env_list STAGE_DIR]]} {
  set hold_margin 6.0
}
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# global routing keeps its full capacity on every layer
set routing_adjustments {}
set clock_repair_after_route 1
set first_route_overflow 200

# A few crowded gcells beside the macros' power stacks are left to detailed routing, which
# has cleared them, and whose violations stop the flow.
set repaired_route_overflow 10

# repair on the extracted wires of the routed top, ahead of fill
set routed_repair 1
set even_clock_trees 1

# no buffering against crosstalk, which no limit asks for
set noise_cures 0

# power grid: M7 straps join the partitions' M6 pins, under an M8 and M9 mesh that the
# bumps feed at a 50 um pitch
# A partition's supply pins are M6 straps across its width, and sign-off's drop analysis
# draws each partition's current from the middle of every strap. So an M7 pair stands over
# the middle of each partition, and the pitch divides the partitions' pitch (133.2 um) by 12.
set m7_strap_pitch 11.1

# M9 carries the current north and south from the bump rows, 50 um apart on each rail, and
# its sheet resistance is that of M7. With one strap of each rail every 50 um the top dropped
# 3.1% at the partitions in the functional workload, so each rail has a strap every 10 um,
# the bumps standing on every fifth.
set m9_strap_pitch 10.0
set m9_strap_spacing 3.4
set m9_strap_offset 12.5

# The bump rows stand 25 um apart, VDD and VSS in turn, the northmost a VSS row 5.11 um
# inside the north edge. M8 carries no signal, so its pairs repeat every 50/7 um with a VDD
# strap under every VDD row (the first 44.85 um above the die's south edge) and a VSS strap
# under every VSS row, and a bump's current goes down from M9 at the bump itself, not along
# 12 um of the thin M9 strap first.
set m8_strap_pitch 7.1429
set m8_strap_spacing 1.971
set m8_strap_offset 1.4526

# The north strip's rows take M5 and M6 straps as the partition's do: its clock buffers,
# port buffers and pair heads draw most of the top's current, and its M2 rails, fed only at
# the M7 pairs 10.8 um apart, carried it far along their thin wires. The south strip keeps M2 to M7
# stacks alone, since its operand and result wires take nearly every M5 track, and a strap
# under a north pin on M5 stops short of the north edge, where the pin's wire comes down.
set north_m5_strap_pitch 4.8
set north_m5_strap_offset 2.0
set north_m6_strap_pitch 10.8
set north_m6_strap_offset 1.0
set north_m5_edge_clearance 1.08

# scan: segment n holds the n-th band of the top's flops from the south and runs east to
# west, from partition 3's scan_out[n] to its lockup latch beside scan_out[n] on the west edge
set scan_segments 16
set scan_exclude {*sync0_q* *sync1_q* u_test_clocking.*}
set scan_band_axis y
set scan_reverse 1
set scan_blocks {u_part0 u_part1 u_part2 u_part3}
set scan_group_by_clock 1

# scan_en reaches 9,200 scan flops and the clock gates' enables through a tree of its own,
# as in the partition, with a root beside the port: the functional constraints hold it at 0,
# so the port buffer and repair leave it as one net
set scan_enable_levels {{BUFx4f_ASAP7_75t_R 24} {BUFx8_ASAP7_75t_R 8}}
set scan_enable_root BUFx12f_ASAP7_75t_R
set scan_enable_kept_levels 2

# the latches take the core clock's mux, which carries scan_clk_top in test mode
proc scan_clock_net {last_flop} {
  return [[[[ord::get_db_block] findInst u_clk_mux_top.u_cell] findITerm Y] getNet]
}

proc latch_location {chain} {
  lassign [core_box] x0 y0 x1 y1
  return [list [expr {$x0 + 0.5}] [lindex [pin_location "scan_out\[$chain\]"] 1]]
}
