initialize_floorplan -die_area $die_area -core_area $core_area -site asap7sc7p5t
source $::env(TRACKS_FILE)

lassign [die_box] die_x0 die_y0 die_x1 die_y1
lassign [core_box] core_x0 core_y0 core_x1 core_y1
set block [ord::get_db_block]

# partitions: u_part<k> is the k-th from the west, all in the same orientation
lassign $partition_origin part_x part_y
set partitions [insts_of_master $partition_master]
foreach inst $partitions {
  if {![regexp {u_part([0-9])$} [$inst getName] -> index]} {
    flow_error "block [$inst getName] is not a partition"
  }
  place_macro_at $inst [expr {$part_x + $index * $partition_pitch}] $part_y R0
}
set part_width [microns [[[lindex $partitions 0] getMaster] getWidth]]
set part_height [microns [[[lindex $partitions 0] getMaster] getHeight]]
set part_top [expr {$part_y + $part_height}]

# pair-buffer macros in the middle of the north strip, pins toward the channel between them
set middle [expr {($core_x0 + $core_x1) / 2}]
set macros [insts_of_master $macro_master]
set macro_width [microns [[[lindex $macros 0] getMaster] getWidth]]
set macro_height [microns [[[lindex $macros 0] getMaster] getHeight]]
set macro_y [expr {floor(($core_y1 - $macro_height) / $macro_grid) * $macro_grid}]
set left_x [expr {round(($middle - $macro_channel / 2 - $macro_width) / $macro_track_pitch) * $macro_track_pitch}]
set right_x [expr {floor(($left_x + 2 * $macro_width + $macro_channel) / $macro_track_pitch + 1e-6) * $macro_track_pitch - $macro_width}]
set names [lsort [lmap inst $macros {$inst getName}]]
place_macro_at [$block findInst [lindex $names 0]] $left_x $macro_y MY
place_macro_at [$block findInst [lindex $names 1]] $right_x $macro_y R0

# No cell stands in the rows above a macro, between its top and the north edge: the macro
# holds the grid's M5 and M6 there, so those rails are fed only from their ends, and the
# clock and port buffers placed on them drew the top's largest drop.
foreach x0 [list $left_x $right_x] {
  odb::dbBlockage_create $block [dbu [expr {$x0 - $macro_halo}]] [dbu [expr {$macro_y + $macro_height + $macro_halo}]] \
    [dbu [expr {$x0 + $macro_width + $macro_halo}]] [dbu $core_y1]
}

# the core's M7 pairs, VDD then VSS, centred on every partition
set m7_pair_half [expr {(0.544 + 0.096) / 2}]
set m7_strap_offset [expr {fmod($part_x + $part_width / 2 - $m7_pair_half - $core_x0, $m7_strap_pitch)}]


# south edge: every operand and result pin straight under the pin of its partition
foreach port [port_names {opnd_p* res_p*}] {
  regexp {^(opnd|res)_p([0-9])_(.*)$} $port -> kind index rest
  lassign [block_pin "u_part$index" "${kind}_$rest"] layer x y
  place_pin -pin_name $port -layer $layer -location [list $x $die_y0] -force_to_die_boundary
}

# north edge: load-return data above the partition pin it feeds through the north register,
# its mask bits above their partition, and the pair, credit and control pins in the middle
foreach port [port_names lr_data*] {
  regexp {\[([0-9]+)\]} $port -> bit
  lassign [block_pin "u_part[expr {$bit / 256}]" "lr_data\[[expr {$bit % 256}]\]"] layer x y
  place_pin -pin_name $port -layer $layer -location [list $x $die_y1] -force_to_die_boundary
}
for {set index 0} {$index < 4} {incr index} {
  set bits {}
  for {set bit [expr {8 * $index}]} {$bit < 8 * ($index + 1)} {incr bit} {
    lappend bits "lr_mask\[$bit\]"
  }
  set x0 [expr {$part_x + $index * $partition_pitch + $part_width / 2}]
  place_pin_row $bits top [expr {$x0 - 1}] [expr {$x0 + 1}] $pin_layers_vertical
}
set north {}
foreach pattern {clk rst_n pair_valid pair_wave* pair_data* lr_valid lr_wave* lr_reg* credit_*} {
  lappend north {*}[port_names $pattern]
}
set half_width [expr {[llength $north] * $north_pin_pitch / 2}]
place_pin_row $north top [expr {$middle - $half_width}] [expr {$middle + $half_width}] $pin_layers_vertical

# West edge: scan inputs level with the south strip, since no row lies between partition 0
# and the die edge to hold their port buffers, and the rest in the north strip. Each buffer
# then drives up the west edge to partition 0's pin.
place_pin_row [port_names scan_in*] left $core_y0 [expr {$part_y - $partition_halo}] $pin_layers_horizontal
set west {}
foreach pattern {scan_out* test_clk test_mode scan_en hclk hresetn ahb_*} {
  lappend west {*}[port_names $pattern]
}
place_pin_row $west left [expr {$part_top + 2}] [expr {$part_top + 2 + [llength $west] * $west_pin_pitch}] $pin_layers_horizontal

# rows and taps, clear of the partitions and the macros; the channels between partitions
# are too narrow to keep rows, so they carry wires alone
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $partition_halo -halo_width_y $partition_halo -row_min_width $row_min_width

# power grid: rails on M1 and M2 in the top's rows, M5 and M6 straps (kept in the north
# strip below), M7 straps over everything that land on the partitions' M6 pins, and the M8
# and M9 mesh above
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $north_m5_strap_pitch -offset $north_m5_strap_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $north_m6_strap_pitch -offset $north_m6_strap_offset
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch $m7_strap_pitch -offset $m7_strap_offset
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing $m8_strap_spacing -pitch $m8_strap_pitch -offset $m8_strap_offset \
  -starts_with POWER
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing $m9_strap_spacing -pitch $m9_strap_pitch -offset $m9_strap_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114
define_pdn_grid -name partitions -macro -cells $partition_master -voltage_domains CORE \
  -halo [list $partition_halo $partition_halo $partition_halo $partition_halo]
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
define_pdn_grid -name macros -macro -cells $macro_master -voltage_domains CORE \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 4.0 -offset 1.0
add_pdn_stripe -grid macros -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.0
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M6 M7} -cut_pitch 0.078

# The core's M7 straps are 10.8 um apart and can miss a macro 8.36 um wide, so each macro
# carries a pair of its own, joined to the M8 mesh above.
add_pdn_stripe -grid macros -layer M7 -width 0.544 -spacing 0.096 -pitch 4.0 -offset 3.0 -number_of_straps 1
add_pdn_connect -grid macros -layers {M7 M8}
pdngen

# The rows under the macros carry the east-west wires past them, and the stacks from the M7
# pairs down to the M2 rails there left shorts that the router could not mend. Those stacks
# go. So do the M7 pairs' stacks elsewhere in the north strip: its M5 and M6 straps feed the
# rails, and the dense logic round the pair buffer's landing paths left shorts along every
# pair whose stacks stood in its rows. The pairs keep their stacks in the rows along the
# north edge, where the M5 straps under the north pins end short, and in the rows just under
# the macros' edge between them, which reach no M5 strap stack. A stack goes whole, its V6
# cut and M6 pad too: left hanging from the M7 strap in every row, those took M6 tracks
# along each pair, and the pair beside the west macro became the one column that global
# routing could not clear.
set band_y0 [dbu $part_top]
set band_y1 [dbu $macro_y]
set span_x0 [dbu [expr {$left_x - $macro_halo}]]
set span_x1 [dbu [expr {$right_x + $macro_width + $macro_halo}]]
set pair_y1 [dbu [expr {$macro_y - 4 * 0.27}]]
set north_y1 [dbu [expr {$core_y1 - 8 * 0.27}]]
set m7_pairs {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M7"} {
        lappend m7_pairs [list [$box xMin] [$box xMax]]
      }
    }
  }
}
set removed 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box yMin] < $band_y0} {
        continue
      }
      if {![$box isVia] && [lsearch {M3 M4 M5 M6} [[$box getTechLayer] getName]] < 0} {
        continue
      }
      set under_macro 0
      if {[$box yMax] <= $band_y1} {
        foreach x0 [list $left_x $right_x] {
          if {[$box xMin] >= [dbu [expr {$x0 - $macro_halo}]] && [$box xMax] <= [dbu [expr {$x0 + $macro_width + $macro_halo}]]} {
            set under_macro 1
          }
        }
      }
      set center_x [expr {([$box xMin] + [$box xMax]) / 2}]
      set top [expr {$center_x >= $span_x0 && $center_x <= $span_x1 ? $pair_y1 : $north_y1}]
      set on_pair 0
      if {[$box yMax] <= $top && max([$box getDX], [$box getDY]) < [dbu 1]} {
        foreach pair $m7_pairs {
          if {$center_x >= [lindex $pair 0] && $center_x <= [lindex $pair 1]} {
            set via [expr {[$box isVia] ? [$box getTechVia] : "NULL"}]
            set name [expr {$via eq "NULL" ? ([$box isVia] ? [[$box getBlockVia] getName] : "") : [$via getName]}]
            set on_pair [expr {![string match -nocase via6* $name] || [string match *_544_36_* $name]}]
          }
        }
      }
      if {$under_macro || $on_pair} {
        odb::dbSBox_destroy $box
        incr removed
      }
    }
  }
}
puts "supply vias and their pads removed under the macros and along the M7 pairs of the north strip: $removed"

# The south strip and the channels between partitions keep no M5 or M6: every strap and
# stack between M2 and M7 there goes (the partitions' own joins to the M7 straps stay), and
# each rail of the south strip gets a whole stack up to every M7 strap it crosses, drawn as
# the grid's own M2 to M7 stacks are.
proc supply_via_name {box} {
  set via [$box getTechVia]
  return [expr {$via eq "NULL" ? [[$box getBlockVia] getName] : [$via getName]}]
}

proc is_stack_cut {box} {
  return [regexp -nocase {^(via23|via34|via45|via5_|via6_)} [supply_via_name $box]]
}

proc box_center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc inside_any {x y boxes} {
  foreach b $boxes {
    lassign $b x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

proc m7_spans {net} {
  set spans {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M7"} {
        lappend spans [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
      }
    }
  }
  return $spans
}

# the pieces of one of the grid's M2 to M7 stacks below a limit, relative to its centre
proc stack_template {net limit} {
  set spans [m7_spans $net]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] || [$box yMax] > $limit || [$box getDY] >= 100 || ![string match -nocase via6_* [supply_via_name $box]]} {
        continue
      }
      lassign [box_center $box] center_x center_y
      set pieces {}
      set cuts 0
      foreach other [$swire getWires] {
        lassign [box_center $other] x y
        if {abs($x - $center_x) > 300 || abs($y - $center_y) > 60} {
          continue
        }
        if {[$other isVia]} {
          if {![is_stack_cut $other]} {
            continue
          }
          set via [$other getTechVia]
          if {$via eq "NULL"} {
            set via [$other getBlockVia]
          }
          lassign [$other getViaXY] via_x via_y
          lappend pieces [list via $via [expr {$via_x - $center_x}] [expr {$via_y - $center_y}] [$other getWireShapeType]]
          incr cuts
        } elseif {[lsearch {M3 M4 M5 M6} [[$other getTechLayer] getName]] >= 0 && max([$other getDX], [$other getDY]) < [dbu 1]} {
          lappend pieces [list wire [$other getTechLayer] [expr {[$other xMin] - $center_x}] [expr {[$other yMin] - $center_y}] \
            [expr {[$other xMax] - $center_x}] [expr {[$other yMax] - $center_y}] [$other getWireShapeType]]
        }
      }
      if {$cuts == 5} {
        return [list $swire $pieces]
      }
    }
  }
  flow_error "no whole stack from M2 to M7 below the north strip on [$net getName]"
}

proc clear_middle_layers_below {net limit keep} {
  set removed 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box yMin] >= $limit} {
        continue
      }
      lassign [box_center $box] x y
      if {[inside_any $x $y $keep]} {
        continue
      }
      if {[$box isVia]} {
        if {[is_stack_cut $box] && [$box yMax] <= $limit} {
          odb::dbSBox_destroy $box
          incr removed
        }
        continue
      }
      if {[lsearch {M3 M4 M5 M6} [[$box getTechLayer] getName]] < 0} {
        continue
      }
      if {[$box yMax] > $limit} {
        if {max([$box getDX], [$box getDY]) < [dbu 1]} {
          continue
        }
        odb::dbSBox_create $swire [$box getTechLayer] [$box xMin] $limit [$box xMax] [$box yMax] STRIPE
      }
      odb::dbSBox_destroy $box
      incr removed
    }
  }
  return $removed
}

proc restack_rails_below {net limit template} {
  lassign $template swire pieces
  set added 0
  set rails {}
  foreach rail_swire [$net getSWires] {
    foreach box [$rail_swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M2" && [$box getDX] > [dbu 10] && [$box yMax] <= $limit} {
        lappend rails [list [$box yMin] [$box yMax] [$box xMin] [$box xMax]]
      }
    }
  }
  foreach span [m7_spans $net] {
    lassign $span x0 x1 y0 y1
    set x [expr {($x0 + $x1) / 2}]
    foreach rail $rails {
      lassign $rail r0 r1 rx0 rx1
      set y [expr {($r0 + $r1) / 2}]
      if {$y < $y0 || $y > $y1 || $x < $rx0 || $x > $rx1} {
        continue
      }
      foreach piece $pieces {
        if {[lindex $piece 0] eq "via"} {
          lassign $piece kind via dx dy type
          odb::dbSBox_create $swire $via [expr {$x + $dx}] [expr {$y + $dy}] $type
        } else {
          lassign $piece kind layer ax0 ay0 ax1 ay1 type
          odb::dbSBox_create $swire $layer [expr {$x + $ax0}] [expr {$y + $ay0}] [expr {$x + $ax1}] [expr {$y + $ay1}] $type
        }
      }
      incr added
    }
  }
  return $added
}

# In the north strip, an M2 to M7 stack that passes through an M5 or M6 strap of the other
# net, or too close to one, goes; its rail keeps the stacks to its own M5 straps.
proc strap_boxes {net layer} {
  set boxes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $layer && max([$box getDX], [$box getDY]) > [dbu 1]} {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $boxes
}

proc near_any {box boxes margin} {
  foreach b $boxes {
    lassign $b x0 y0 x1 y1
    if {[$box xMax] + $margin > $x0 && [$box xMin] - $margin < $x1 && [$box yMax] + $margin > $y0 && [$box yMin] - $margin < $y1} {
      return 1
    }
  }
  return 0
}

proc remove_crossing_stacks {net other from} {
  set margin [dbu 0.12]
  set foreign [dict create M5 [strap_boxes $other M5] M6 [strap_boxes $other M6]]
  set spans [lmap span [m7_spans $net] {list [lindex $span 0] [lindex $span 2] [lindex $span 1] [lindex $span 3]}]
  set centres {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box yMin] < $from || max([$box getDX], [$box getDY]) >= [dbu 1]} {
        continue
      }
      lassign [box_center $box] x y
      if {![inside_any $x $y $spans]} {
        continue
      }
      set layer [[$box getTechLayer] getName]
      if {[dict exists $foreign $layer] && [near_any $box [dict get $foreign $layer] $margin]} {
        lappend centres [box_center $box]
      }
    }
  }
  set removed 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box yMin] < $from || max([$box getDX], [$box getDY]) >= [dbu 1]} {
        continue
      }
      if {[$box isVia] ? ![is_stack_cut $box] : [lsearch {M3 M4 M5 M6} [[$box getTechLayer] getName]] < 0} {
        continue
      }
      lassign [box_center $box] x y
      foreach centre $centres {
        if {abs($x - [lindex $centre 0]) <= 300 && abs($y - [lindex $centre 1]) <= 60} {
          odb::dbSBox_destroy $box
          incr removed
          break
        }
      }
    }
  }
  return [list [llength $centres] $removed]
}

# An M5 strap that a north pin on M5 stands over ends short of the north edge, and the
# stacks from the rails above that end go too, so that the pin's wire can come down.
proc north_m5_pins {} {
  lassign [die_box] die_x0 die_y0 die_x1 die_y1
  set pins {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] eq "M5" && [$box yMax] >= [dbu $die_y1]} {
          lappend pins [list [$box xMin] [$box xMax]]
        }
      }
    }
  }
  return $pins
}

proc clip_m5_straps_at {net top pins} {
  set margin [dbu 0.2]
  set clipped 0
  set cleared {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M5" || [$box getDY] <= [dbu 1] || [$box yMax] <= $top} {
        continue
      }
      set under_pin 0
      foreach pin $pins {
        if {[lindex $pin 1] + $margin > [$box xMin] && [lindex $pin 0] - $margin < [$box xMax]} {
          set under_pin 1
          break
        }
      }
      if {!$under_pin} {
        continue
      }
      lappend cleared [list [expr {[$box xMin] - $margin}] $top [expr {[$box xMax] + $margin}] [$box yMax]]
      if {[$box yMin] < $top} {
        odb::dbSBox_create $swire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] $top STRIPE
      }
      odb::dbSBox_destroy $box
      incr clipped
    }
  }
  set spans [lmap span [m7_spans $net] {list [lindex $span 0] 0 [lindex $span 1] 1000000000}]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      lassign [box_center $box] x y
      if {[$box yMin] < $top || [inside_any $x $y $spans] || ![inside_any $x $y $cleared]} {
        continue
      }
      if {[$box isVia]} {
        if {[regexp -nocase {^(via23|via34|via45|via5_)} [supply_via_name $box]]} {
          odb::dbSBox_destroy $box
        }
      } elseif {[lsearch {M3 M4 M5} [[$box getTechLayer] getName]] >= 0 && max([$box getDX], [$box getDY]) < [dbu 1]} {
        odb::dbSBox_destroy $box
      }
    }
  }
  return $clipped
}

set partition_boxes [lmap inst $partitions {
  set box [$inst getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}]
set north_pins [north_m5_pins]
set templates [dict create]
foreach net_name {VDD VSS} {
  dict set templates $net_name [stack_template [$block findNet $net_name] [dbu $part_y]]
}
foreach net_name {VDD VSS} other_name {VSS VDD} {
  set net [$block findNet $net_name]
  set removed [clear_middle_layers_below $net [dbu $part_top] $partition_boxes]
  set added [restack_rails_below $net [dbu $part_y] [dict get $templates $net_name]]
  lassign [remove_crossing_stacks $net [$block findNet $other_name] [dbu $part_top]] crossing crossing_pieces
  set clipped [clip_m5_straps_at $net [dbu [expr {$core_y1 - $north_m5_edge_clearance}]] $north_pins]
  puts "$net_name: $removed shapes between M2 and M7 removed below the north strip, $added stacks drawn in\
    the south strip, $crossing stacks through straps of $other_name removed, $clipped M5 straps under north pins clipped"
}
