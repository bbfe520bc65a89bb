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

# the core's M7 pairs, VDD then VSS, centred on the macros
set m7_pair_half [expr {(0.544 + 0.096) / 2}]
set m7_strap_offset [expr {fmod($left_x + $macro_width / 2 - $m7_pair_half - $core_x0, $m7_strap_pitch)}]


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

# power grid: rails on M1 and M2 in the top's rows, M7 straps over everything that land on
# the partitions' M6 pins, and the M8 and M9 mesh above
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch $m7_strap_pitch -offset $m7_strap_offset
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 10.9 -pitch $m8_strap_pitch -offset $m8_strap_offset
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 23.4 -pitch $m9_strap_pitch -offset $m9_strap_offset
add_pdn_connect -grid core -layers {M1 M2}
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
# go; the rails in that band are fed from the pairs in the channel and beside the macros.
set band_y0 [dbu $part_top]
set band_y1 [dbu $macro_y]
set removed 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box yMin] < $band_y0 || [$box yMax] > $band_y1} {
        continue
      }
      if {![$box isVia] && [lsearch {M3 M4 M5 M6} [[$box getTechLayer] getName]] < 0} {
        continue
      }
      foreach x0 [list $left_x $right_x] {
        if {[$box xMin] >= [dbu [expr {$x0 - $macro_halo}]] && [$box xMax] <= [dbu [expr {$x0 + $macro_width + $macro_halo}]]} {
          odb::dbSBox_destroy $box
          incr removed
          break
        }
      }
    }
  }
}
puts "supply vias and their pads removed under the macros: $removed"
