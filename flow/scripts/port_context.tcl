source flow/scripts/flat_design.tcl

# Arrivals at the partitions' pins in the assembled block. For an input, the earliest data at
# each cell that the port drives inside the partition (its first stage), counted from the late
# clock at the register that the partition's own port delays count from; port_assumed.tcl gives
# the same figures for the partition alone under its constraints, and port_context.py compares
# them. The figure at the pin itself, in the frame of the partition's budgets (the earliest data
# less the late clock at the partition's clock pin and the early latency inside the partition
# down to its reference register), is reported beside them. An output's figure is the minimum
# output delay that the top's hold requirement at the block port gives back to the partition pin.

proc arrival_lines {pin} {
  with_output_to_variable text {report_arrival -digits 3 $pin}
  set found {}
  foreach line [split $text \n] {
    if {[regexp {^\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)} $line -> clock edge rise_early rise_late fall_early fall_late]} {
      lappend found [list $clock $edge $rise_early $rise_late $fall_early $fall_late]
    }
  }
  return $found
}

# early and late arrival of the rising clock edge at a clock pin
proc clock_arrival {pin} {
  foreach line [arrival_lines $pin] {
    lassign $line clock edge early late
    if {$edge eq "^" && $early ne "---"} {
      return [list $clock $early $late]
    }
  }
  flow_error "no rising clock arrival at [get_full_name $pin]"
}

# earliest data arrival at a pin, over every launching clock and both transitions
proc earliest_data {pin} {
  set best ""
  foreach line [arrival_lines $pin] {
    lassign $line clock edge rise_early rise_late fall_early fall_late
    foreach value [list $rise_early $fall_early] {
      if {$value ne "---" && ($best eq "" || $value < [lindex $best 1])} {
        set best [list $clock $value]
      }
    }
  }
  return $best
}

# earliest rise and fall arrival at a pin, each with its launching clock ("---" where none)
proc earliest_edges {pin} {
  set rise {--- ""}
  set fall {--- ""}
  foreach line [arrival_lines $pin] {
    lassign $line clock edge rise_early rise_late fall_early fall_late
    if {$rise_early ne "---" && ([lindex $rise 0] eq "---" || $rise_early < [lindex $rise 0])} {
      set rise [list $rise_early $clock]
    }
    if {$fall_early ne "---" && ([lindex $fall 0] eq "---" || $fall_early < [lindex $fall 0])} {
      set fall [list $fall_early $clock]
    }
  }
  return [list $rise $fall]
}

# the first-stage pins of each partition input, from the partition's own timing
# (port_assumed.tcl): {port {pin ...}}
set stage_pins {}
set own_reference ""
set channel [open $::env(ASSUMED_FILE)]
foreach line [split [read $channel] \n] {
  if {[lindex $line 0] eq "stage"} {
    dict lappend stage_pins [lindex $line 1] [lindex $line 2]
  } elseif {[lindex $line 0] eq "reference"} {
    set own_reference [lindex $line 1]
  }
}
close $channel
if {$own_reference eq ""} {
  flow_error "$::env(ASSUMED_FILE) names no reference register"
}
if {![dict size $stage_pins]} {
  flow_error "$::env(ASSUMED_FILE) names no first-stage pin"
}

proc clock_period_ps {name} {
  return [expr {[[lindex [get_clocks $name] 0] period] * 1e12}]
}

set mode $::env(MODE)
set report [open $::env(REPORT_FILE) w]
puts $report "mode $mode"
puts $report "corner $::env(CORNER)"
write_inputs $report

# the top's reference register, from the block's own constraints
set top_clock [expr {$mode eq "func" ? "clk" : "scan_clk_top"}]
set top_reference [lindex [at_mean_arrival $top_clock] end]
lassign [clock_arrival [get_pins $top_reference]] - top_early top_late
puts $report "top_reference [get_full_name [get_pins $top_reference]] early_ps $top_early late_ps $top_late"

foreach part {u_part0 u_part1 u_part2 u_part3} {
  lassign [clock_arrival [get_pins $part/clk]] part_clock pin_early pin_late

  # the register nearest the partition's mean clock arrival, as the partition's constraints pick it
  set middles {}
  foreach pin [all_registers -clock_pins -edge_triggered] {
    set name [get_full_name $pin]
    if {![string match $part/* $name]} continue
    set cell [$pin instance]
    if {[get_property $cell is_macro]} continue
    if {[string match *clock_gate* $name] || [string match *scan_lockup* $name]} continue
    lassign [clock_arrival $pin] clock early late
    if {$clock ne $part_clock} continue
    dict set middles $name [list [expr {($early + $late) / 2}] $early $late]
  }
  if {![dict size $middles]} {
    flow_error "no registers of $part on $part_clock"
  }
  set mean [expr {[tcl::mathop::+ {*}[lmap {name values} $middles {lindex $values 0}]] / [dict size $middles]}]
  set reference ""
  dict for {name values} $middles {
    set gap [expr {abs([lindex $values 0] - $mean)}]
    if {$reference eq "" || $gap < $best_gap} {
      set reference $name
      set best_gap $gap
    }
  }
  lassign [dict get $middles $reference] - reference_early reference_late
  puts $report [format "partition %s clock %s pin_early_ps %.3f pin_late_ps %.3f reference %s early_ps %.3f late_ps %.3f registers %d" \
    $part $part_clock $pin_early $pin_late $reference $reference_early $reference_late [dict size $middles]]
  set inside_early [expr {$reference_early - $pin_early}]
  set inside_late [expr {$reference_late - $pin_late}]
  set part_period [clock_period_ps $part_clock]
  # the late clock at the register that the partition's own constraints count from
  lassign [clock_arrival [get_pins $part/$own_reference]] - - own_late
  puts $report [format "own_reference %s %s late_ps %.3f" $part $own_reference $own_late]

  foreach pin [get_pins $part/*] {
    set port [lindex [split [get_full_name $pin] /] end]
    if {[regexp {^(clk|rst_n|test_mode)$} $port]} continue
    set direction [get_property $pin direction]
    if {$direction eq "input"} {
      # The same data at the port's first stage, counted from the late clock at the register
      # that the partition's own timing counts from. Beyond the first stage the netlist, wires
      # and corner are the same, so hold inside holds as the partition's own timing found it if
      # no first-stage pin here takes data earlier than there.
      if {![dict exists $stage_pins $port]} {
        flow_error "the partition's own timing has no first stage for $port"
      }
      foreach stage [dict get $stage_pins $port] {
        set values {}
        foreach edge [earliest_edges [get_pins $part/$stage]] {
          lassign $edge arrival clock
          if {$arrival eq "---"} {
            lappend values ---
            continue
          }
          set delay [expr {$arrival - $own_late}]
          if {$mode eq "shift" && $clock ne $part_clock} {
            set launch_period [clock_period_ps $clock]
            set delay [expr {fmod(fmod($delay, $launch_period) + $launch_period, $launch_period)}]
          }
          lappend values [format %.3f $delay]
        }
        puts $report "in_stage $part $port $stage [join $values { }]"
      }

      set data [earliest_data $pin]
      if {$data eq ""} continue
      lassign $data clock arrival
      set delay [expr {$arrival - $pin_late - $inside_early}]
      # In shift mode the groups take turns, so data launched by another group's edge counts
      # from the last edge of this partition before it.
      if {$mode eq "shift" && $clock ne $part_clock} {
        set launch_period [clock_period_ps $clock]
        set delay [expr {fmod(fmod($delay, $launch_period) + $launch_period, $launch_period)}]
      }
      puts $report [format "in_pin %s %s %s %.3f" $part $port $clock $delay]

    } elseif {$direction eq "output"} {
      set ports {}
      foreach end [get_fanout -from $pin -endpoints_only -flat] {
        set name [get_full_name $end]
        if {[llength [get_ports -quiet $name]]} {
          lappend ports [get_ports $name]
        }
      }
      if {[llength $ports] != 1} continue
      set ports [lindex $ports 0]
      set at_pin [earliest_data $pin]
      set at_port [earliest_data $ports]
      if {$at_pin eq "" || $at_port eq ""} continue
      set top_delay [expr {[lindex $at_port 1] - [lindex $at_pin 1]}]
      set delay [expr {$inside_late - $top_late + $pin_early + $top_delay}]
      puts $report [format "out_pin %s %s %s %.3f %.3f" $part $port [get_full_name $ports] $delay $top_delay]
    }
  }
}
close $report
