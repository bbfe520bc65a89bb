initialize_floorplan -die_area $die_area -core_area $core_area -site asap7sc7p5t
source $::env(TRACKS_FILE)

lassign [core_box] core_x0 core_y0 core_x1 core_y1
set column_pitch [expr {floor(($core_x1 - $core_x0) / $columns / $macro_track_pitch) * $macro_track_pitch}]
set column_x0 [expr {ceil($core_x0 / $macro_track_pitch - 1e-6) * $macro_track_pitch}]

# macros: bank b of lane pair p is u_bank<b>_col<p>. Banks 0 and 1 face each other in
# the upper pair, banks 2 and 3 below them, and the backs of neighbouring columns abut.
set macros [insts_of_master $macro_master]
set macro_width [microns [[[lindex $macros 0] getMaster] getWidth]]
set macro_height [microns [[[lindex $macros 0] getMaster] getHeight]]
set upper_y [expr {floor(($core_y1 - $macro_height) / $macro_grid) * $macro_grid}]
set lower_y [expr {floor(($upper_y - $macro_height) / $macro_grid) * $macro_grid}]
foreach inst $macros {
  if {![regexp {u_bank([0-9])_col([0-9])} [$inst getName] -> bank column]} {
    flow_error "macro [$inst getName] is not a bank macro"
  }
  set left [expr {$column_x0 + $column * $column_pitch}]
  set right [expr {$left + $column_pitch - $macro_width}]
  set y [expr {$bank < 2 ? $upper_y : $lower_y}]
  if {$bank % 2 == 0} {
    place_macro_at $inst $left $y MY
  } else {
    place_macro_at $inst $right $y R0
  }
}

set channel_x0 [expr {$column_x0 + $macro_width}]
set channel_width [expr {$column_pitch - 2 * $macro_width}]

# south edge: each lane's operand and result bits under its own column, bit by bit with the
# eight words of a bit side by side; the operand control sits in the middle
set words {opnd_x0 opnd_x1 opnd_x2 opnd_y0 opnd_y1 opnd_y2 res_x res_y}
set south {}
for {set lane 0} {$lane < 2 * $columns} {incr lane} {
  if {$lane == $columns} {
    foreach pattern {opnd_xvalid opnd_yvalid opnd_xop* opnd_yop* opnd_wave* opnd_mask*} {
      lappend south {*}[port_names $pattern]
    }
  }
  for {set bit 0} {$bit < 32} {incr bit} {
    foreach word $words {
      lappend south "$word\[[expr {32 * $lane + $bit}]\]"
    }
  }
}
place_pin_row $south bottom $core_x0 $core_x1 $pin_layers_vertical

# north edge: load-return data above its column's channel, control in the middle
for {set column 0} {$column < $columns} {incr column} {
  set bits {}
  for {set bit [expr {64 * $column}]} {$bit < 64 * ($column + 1)} {incr bit} {
    lappend bits "lr_data\[$bit\]"
  }
  set x0 [expr {$channel_x0 + $column * $column_pitch}]
  place_pin_row $bits top [expr {$x0 + 0.5}] [expr {$x0 + $channel_width - 0.5}] $pin_layers_vertical
}
set control {}
foreach port [port_names *] {
  if {![regexp {^(opnd_|res_x|res_y|lr_data|scan_in|scan_out)} $port]} {
    lappend control $port
  }
}
set middle [expr {($core_x0 + $core_x1) / 2}]
set half_width [expr {[llength $control] * $control_pin_pitch / 2}]
place_pin_row $control top [expr {$middle - $half_width}] [expr {$middle + $half_width}] M5

# scan enters on the west edge and leaves on the east edge, beside the crossbar
set scan_y0 [expr {$core_y0 + 4}]
set scan_y1 [expr {$lower_y - 4}]
place_pin_row [port_names scan_in*] left $scan_y0 $scan_y1 $pin_layers_horizontal
place_pin_row [port_names scan_out*] right $scan_y0 $scan_y1 $pin_layers_horizontal

# rows, taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# power grid: rails on M1 and M2, sparse straps on M5 and M6 with the supply pins on M6,
# and the macros' M4 supply bars joined from the M5 straps that cross them
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_strap_pitch -offset $m5_strap_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_strap_pitch -offset $m6_strap_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
define_pdn_grid -name macros -macro -cells $macro_master -voltage_domains CORE \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid macros -layers {M4 M5}
pdngen
