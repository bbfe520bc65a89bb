source flow/lib/util.tcl
source flow/lib/floorplan.tcl
source flow/lib/scan.tcl
source flow/$::env(LEVEL)/setup.tcl

load_design

set block [ord::get_db_block]
set segments [scan_segments [scan_flops] $scan_segments $scan_band_axis $scan_reverse]

# A level may keep the flops of one clock net together within each segment, in the order of
# their first member, so that each shift path stays under one clock gate and needs no hold
# padding for the skew between gated branches. The flops on the lockup latch's own clock net
# go last, so that no segment ends on a flop of another clock, whose path into the latch
# would be a crossing in functional mode.
if {[info exists scan_group_by_clock] && $scan_group_by_clock} {
  set grouped {}
  foreach segment $segments {
    set groups [dict create]
    foreach inst $segment {
      dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
    }
    set latch_net [[scan_clock_net [lindex $segment end]] getName]
    if {[dict exists $groups $latch_net]} {
      set last [dict get $groups $latch_net]
      dict unset groups $latch_net
      dict set groups $latch_net $last
    } else {
      flow_error "segment without a flop on the lockup latch's clock net $latch_net"
    }
    set members {}
    dict for {net insts} $groups {
      lappend members {*}$insts
    }
    lappend grouped $members
  }
  set segments $grouped
}
set block_chains [read_chain_map [env_list BLOCK_CHAINS]]

set chains {}
for {set chain 0} {$chain < $scan_segments} {incr chain} {
  set flops [lindex $segments $chain]
  set input [port_net "scan_in\[$chain\]"]
  set names {}

  # hardened blocks first, each feeding the next, in the order that the level gives
  foreach name $scan_blocks {
    set inst [$block findInst $name]
    connect_pin $inst "scan_in\[$chain\]" $input
    set input [odb::dbNet_create $block "${name}_scan_out_$chain"]
    connect_pin $inst "scan_out\[$chain\]" $input
    foreach element [dict get $block_chains $chain] {
      lappend names "$name/$element"
    }
  }

  set output [free_output_port "scan_out\[$chain\]"]
  set clock_net [scan_clock_net [lindex $flops end]]
  set latch [stitch_segment "scan_lockup_$chain" $input $flops $clock_net $output [latch_location $chain]]
  foreach inst [concat $flops [list $latch]] {
    lappend names [$inst getName]
  }
  lappend chains $chain $names
}
remove_idle_ties
global_connect
write_chain_map [stage_file chains.map] $chains

set lengths {}
foreach segment $segments {
  lappend lengths [llength $segment]
}
puts "scan segments: [lsort -integer -unique $lengths] flops each, [llength [scan_flops]] in all"

report_cells cells.txt
save_stage stitch
write_verilog [stage_file netlist.v]
