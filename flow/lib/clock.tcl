proc iterm_center {iterm} {
  set box [$iterm getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc inst_center_microns {inst} {
  set box [$inst getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# The tree builder would balance the macro clock pins with the registers and count their
# load into its leaves, so they leave the clock net before the tree is built and return
# on a branch of their own afterwards. Returns the net they were on and the pins.
proc detach_macro_clocks {master pins} {
  set root ""
  set detached {}
  foreach inst [insts_of_master $master] {
    foreach pin $pins {
      set iterm [$inst findITerm $pin]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        flow_error "[$inst getName]/$pin has no clock"
      }
      if {$root eq ""} {
        set root $net
      } elseif {$net ne $root} {
        flow_error "macro clock pins lie on [$root getName] and [$net getName]"
      }
      $iterm disconnect
      lappend detached $iterm
    }
  }
  return [list $root $detached]
}

# groups of pins close enough for one buffer, each around the first pin still left
proc macro_clock_groups {iterms reach} {
  set groups {}
  set left $iterms
  while {[llength $left]} {
    lassign [iterm_center [lindex $left 0]] x0 y0
    set group {}
    set rest {}
    foreach iterm $left {
      lassign [iterm_center $iterm] x y
      if {abs($x - $x0) + abs($y - $y0) <= $reach} {
        lappend group $iterm
      } else {
        lappend rest $iterm
      }
    }
    lappend groups $group
    set left $rest
  }
  return $groups
}

# rising-edge arrival of a clock at a pin in one corner, midway between early and late
proc clock_arrival_at {pin clock corner} {
  with_output_to_variable text {report_arrival -scene $corner $pin}
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    flow_error "no rising edge of $clock at [get_full_name $pin] in $corner"
  }
  return [expr {($early + $late) / 2.0}]
}

# the nets of the tree's buffers under a root net, with the place of their driver, found
# by a walk that stops at clock gates, muxes and registers
proc tree_taps {root} {
  set taps {}
  set queue [list $root]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set next [[$inst findITerm Y] getNet]
      if {$next ne "NULL"} {
        lappend taps [list $next [get_pins [$inst getName]/Y] [inst_center_microns $inst]]
        lappend queue $next
      }
    }
  }
  return $taps
}

# the tap whose arrival comes nearest the one wanted, where each micron between tap and
# buffer counts as a tenth of a picosecond, since a far tap also brings a long wire
proc pick_tap {taps wanted x y} {
  set best ""
  set best_cost 1e9
  foreach tap $taps {
    lassign $tap net arrival place
    lassign $place tap_x tap_y
    set cost [expr {abs($arrival - $wanted) + 0.1 * (abs($tap_x - $x) + abs($tap_y - $y))}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best [list $net $arrival]
    }
  }
  return $best
}

# One buffer for each group of macro clock pins, fed from the tree net that makes the
# pins lead the registers' mean arrival by the given time in one corner. The first pass
# guesses the buffer's delay, and each later one moves the tap by the error it measures.
proc hang_macro_clocks {root detached clock corner lead master reach} {
  set block [ord::get_db_block]
  set target [expr {[mean_clock_arrival $clock $corner] - $lead}]
  set taps {}
  foreach tap [tree_taps $root] {
    lassign $tap net pin place
    lappend taps [list $net [clock_arrival_at $pin $clock $corner] $place]
  }
  if {![llength $taps]} {
    flow_error "no buffer of the tree under [$root getName]"
  }

  set buffers {}
  set index 0
  foreach group [macro_clock_groups $detached $reach] {
    set x 0.0
    set y 0.0
    foreach iterm $group {
      lassign [iterm_center $iterm] pin_x pin_y
      set x [expr {$x + $pin_x / [llength $group]}]
      set y [expr {$y + $pin_y / [llength $group]}]
    }
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] "macro_clock_buffer_$index"]
    set net [odb::dbNet_create $block "macro_clock_$index"]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
    foreach iterm $group {
      $iterm connect $net
    }
    lassign [pick_tap $taps [expr {$target - 15.0}] $x $y] tap tap_arrival
    [$inst findITerm A] connect $tap
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus PLACED
    lappend buffers [list $inst [lindex $group 0] $x $y $tap_arrival]
    incr index
  }

  # The branch loads the tree, so the registers' mean arrival is measured again each pass.
  # Taps come in coarse steps, and each buffer keeps the one that came nearest.
  set best {}
  for {set pass 0} {$pass < 4} {incr pass} {
    estimate_parasitics -placement
    set target [expr {[mean_clock_arrival $clock $corner] - $lead}]
    set moved {}
    foreach item $buffers {
      lassign $item inst sink x y tap_arrival
      set sink_pin [get_pins [[$sink getInst] getName]/[[$sink getMTerm] getName]]
      set error [expr {[clock_arrival_at $sink_pin $clock $corner] - $target}]
      set input [$inst findITerm A]
      set name [$inst getName]
      if {![dict exists $best $name] || abs($error) < [lindex [dict get $best $name] 0]} {
        dict set best $name [list [expr {abs($error)}] [$input getNet] $tap_arrival]
      }
      lassign [pick_tap $taps [expr {$tap_arrival - $error}] $x $y] tap tap_arrival
      $input disconnect
      $input connect $tap
      lappend moved [list $inst $sink $x $y $tap_arrival]
    }
    set buffers $moved
  }
  foreach item $buffers {
    set inst [lindex $item 0]
    lassign [dict get $best [$inst getName]] error tap tap_arrival
    set input [$inst findITerm A]
    $input disconnect
    $input connect $tap
    puts "macro clock branch [$inst getName]: tap at [format %.1f $tap_arrival] ps in $corner, [format %.1f $error] ps from the aim"
    $inst setDoNotTouch 1
    [[$inst findITerm Y] getNet] setDoNotTouch 1
  }
  return [lmap item $buffers {lindex $item 0}]
}

# register latency against the macro clock pins and the clock pins of hardened blocks,
# for each corner
proc report_clock_tree {name clock macro_master macro_pins} {
  set channel [open [stage_file $name] w]
  foreach corner [corners] {
    set tag [string tolower $corner]
    set mean [mean_clock_arrival $clock $corner]
    puts $channel "register_latency_ps_$tag [format %.1f $mean]"
    set arrivals {}
    foreach inst [insts_of_master $macro_master] {
      foreach pin $macro_pins {
        lappend arrivals [clock_arrival_at [get_pins [$inst getName]/$pin] $clock $corner]
      }
    }
    if {[llength $arrivals]} {
      set earliest [tcl::mathfunc::min {*}$arrivals]
      set latest [tcl::mathfunc::max {*}$arrivals]
      puts $channel "macro_clock_ps_$tag [format %.1f $earliest] [format %.1f $latest]"
      puts $channel "macro_lead_ps_$tag [format %.1f [expr {$mean - $latest}]] [format %.1f [expr {$mean - $earliest}]]"
    }
    if {[info exists ::block_master]} {
      set arrivals {}
      foreach inst [insts_of_master $::block_master] {
        lappend arrivals [clock_arrival_at [get_pins [$inst getName]/$::block_clock_pin] $clock $corner]
      }
      puts $channel "block_clock_pin_ps_$tag [format %.1f [tcl::mathfunc::min {*}$arrivals]] [format %.1f [tcl::mathfunc::max {*}$arrivals]]"
    }
  }
  close $channel
  puts [read [open [stage_file $name]]]
  foreach corner [corners] {
    report_clock_latency -scene $corner -include_internal_latency > [stage_file latency_[string tolower $corner].rpt]
    report_clock_skew -scene $corner -include_internal_latency > [stage_file skew_[string tolower $corner].rpt]
  }
}
