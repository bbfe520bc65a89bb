# die and core. Four partitions and their three channels span the top's 3:1 die, which
# gives four lane-pair columns of 30.672 um, and the partition is as short as that width
# allows, so that the top's north strip keeps room for the wires that pass under its
# pair-buffer macros.
set die_area {0 0 125.424 103.68}
set core_area {1.08 1.08 124.308 102.6}
set columns 4

# macros: four per lane pair, facing pairs with their pins toward the column's channel.
# A macro's lower edge sits on a multiple of 2.16 um, where its M4 pins meet the M4
# tracks and its edge meets a row boundary.
set macro_master fakeregfile_128x64
set macro_grid 2.16
set macro_halo 1.0
set macro_orientations {R0 MY}

# Each macro's back edge, the one away from its pins, sits on a multiple of 0.144 um, where
# the M3 and M5 tracks repeat, and column pitches keep that multiple. At other positions the
# router put vias onto some pins whose M4 enclosure broke spacing to the macro's own
# supply bars, and left hundreds of violations that it could not mend.
set macro_track_pitch 0.144

# routing and placement
set signal_layers M2-M6
set clock_layers M4-M6
set pin_layers_vertical {M3 M5}
set pin_layers_horizontal {M4}
set control_pin_pitch 0.096
set place_density 0.62
set port_buffer_cell BUFx2_ASAP7_75t_L
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# Repair after the tree keeps a hold margin for flat timing at the top, where a partition's
# hold reads a few picoseconds worse than in the partition alone. The kit's delay cells,
# which synthesis may not use, pad hold at half the area of buffers. Hold repair pads only
# the ends under the margin, so the routed wires move the last picoseconds, and a repair on
# the extracted routes brings every mode back to the functional margin.
set setup_margin 10
set hold_margin 8
set test_hold_margin 3
set routed_repair 1

# Repairs keep a fifth of every slew limit in hand, because long nets read slower
# extracted than they did on the estimates they were repaired on.
set slew_margin 20
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# global routing keeps its full capacity on every layer
set routing_adjustments {}

# Power grid. The M6 straps are the supply pins, so a cell's drop is what it sees up to
# the nearest M6 strap: their pitch bounds the run along the thin M5 straps, and the last
# pair lies under 1 um from the north edge of the core. The M5 pitch is a sixth of the
# column pitch, so every lane-pair column sees the same straps, and the offset keeps each
# pair 0.5 um or more from a macro's pin edge: with 4.8 um on the 30.672 um columns a VSS
# strap stood 8 nm from the pins of one macro, and its vias to the macro's M4 supply bars
# broke M4 spacing to them (M4.S.2, sign-off's drc of the top).
set supply_pin_layer M6
set m5_strap_pitch 5.112
set m5_strap_offset 2.5
set m6_strap_pitch 5.4
set m6_strap_offset 1.0

# scan: segment n holds the n-th band of flops from the south and runs west to east, from
# scan_in[n] on the west edge to its lockup latch beside scan_out[n] on the east edge
set scan_segments 16
set scan_exclude {}
set scan_band_axis y
set scan_reverse 0
set scan_blocks {}

# scan_en reaches 4,686 scan flops and clock gates. Each buffer of the first level serves
# a group of at most 24 loads nearby, each of the next at most 8 buffers, and the root
# stands beside the port, four cells from every load.
set scan_enable_levels {{BUFx4f_ASAP7_75t_R 24} {BUFx8_ASAP7_75t_R 8}}
set scan_enable_root BUFx12f_ASAP7_75t_R

proc scan_clock_net {last_flop} {
  return [port_net clk]
}

proc latch_location {chain} {
  lassign [core_box] x0 y0 x1 y1
  return [list [expr {$x1 - 0.5}] [lindex [pin_location "scan_out\[$chain\]"] 1]]
}
