proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    flow_error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $bterm connect $net
  }
  return $net
}

proc connect_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# ASAP7's scan flop SDFH stores !D (or !SI) and drives it on QN, exactly as DFFHQN does,
# so D, CLK and QN move across unchanged. A flop with a Q output has no such twin.
proc swap_scan_flops {enable_net exclude} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set swapped 0
  set kept {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {![regexp {^DFFHQNx([0-9])_(ASAP7_75t_[A-Z]+)$} $master_name -> drive suffix]} {
      if {[regexp {^DFF} $master_name]} {
        lappend kept "[$inst getName] ($master_name)"
      }
      continue
    }
    set name [$inst getName]
    if {[matches_any $name $exclude]} {
      lappend kept "$name (excluded)"
      continue
    }
    set twin [$db findMaster "SDFHx${drive}_$suffix"]
    if {$twin eq "NULL"} {
      flow_error "no scan twin for $master_name"
    }

    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    odb::dbInst_destroy $inst

    set scan [odb::dbInst_create $block $twin $name]
    $scan setOrient $orient
    $scan setLocation {*}$location
    $scan setPlacementStatus $status
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        connect_pin $scan $pin $net
      }
    }
    connect_pin $scan SE $enable_net
    # each flop shifts into itself until the chains are stitched after placement
    if {[dict get $nets QN] ne "NULL"} {
      connect_pin $scan SI [dict get $nets QN]
    }
    incr swapped
  }
  return [list $swapped $kept]
}

proc scan_flops {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# split the flops into bands of equal count along one axis, each band ordered along the other;
# the first band lies at the low end, and a band runs from low to high unless reversed
proc scan_segments {flops count band_axis reverse} {
  set keyed {}
  foreach inst $flops {
    lassign [inst_center $inst] x y
    lappend keyed [list $inst $x $y]
  }
  set band_index [expr {$band_axis eq "y" ? 2 : 1}]
  set order_index [expr {$band_axis eq "y" ? 1 : 2}]
  set keyed [lsort -integer -index $band_index $keyed]
  set total [llength $keyed]
  set segments {}
  set start 0
  for {set segment 0} {$segment < $count} {incr segment} {
    set size [expr {$total / $count + ($segment < $total % $count ? 1 : 0)}]
    set band [lrange $keyed $start [expr {$start + $size - 1}]]
    set band [lsort -integer -index $order_index $band]
    if {$reverse} {
      set band [lreverse $band]
    }
    set members {}
    foreach item $band {
      lappend members [lindex $item 0]
    }
    lappend segments $members
    incr start $size
  }
  return $segments
}

# one segment: input net, flops in order, then a lockup latch on the group clock that
# drives the output net; the latch stands where the segment leaves
proc stitch_segment {name input_net flops clock_net output_net latch_location} {
  set block [ord::get_db_block]
  set previous $input_net
  foreach inst $flops {
    connect_pin $inst SI $previous
    set previous [[$inst findITerm QN] getNet]
  }
  set latch [odb::dbInst_create $block [[ord::get_db] findMaster $::env(SCAN_LATCH)] $name]
  connect_pin $latch D $previous
  connect_pin $latch CLK $clock_net
  connect_pin $latch Q $output_net
  $latch setLocation [dbu [lindex $latch_location 0]] [dbu [lindex $latch_location 1]]
  $latch setPlacementStatus PLACED
  return $latch
}

# a scan output port gets a net of its own, away from any constant it was tied to
proc free_output_port {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    remove_idle_tie_net $old
  }
  set net [odb::dbNet_create $block "${name}_chain"]
  $bterm connect $net
  return $net
}

proc remove_idle_tie_net {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set loads 0
  set ties {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    } elseif {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      lappend ties [$iterm getInst]
    }
  }
  if {$loads == 0} {
    foreach tie $ties {
      odb::dbInst_destroy $tie
    }
    odb::dbNet_destroy $net
  }
}

proc pin_location {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# one line for each element of a chain, from scan_in to scan_out; an element inside a
# hardened block is named by its path and listed with the block's own cell
proc write_chain_map {file chains} {
  set channel [open $file w]
  puts $channel "chain\tposition\tinstance\tcell"
  foreach {chain elements} $chains {
    set position 0
    foreach element $elements {
      lassign [split $element |] name cell
      set inst [[ord::get_db_block] findInst $name]
      if {$inst ne "NULL"} {
        set cell [[$inst getMaster] getName]
      }
      puts $channel "$chain\t$position\t[string map {\\ {}} $name]\t$cell"
      incr position
    }
  }
  close $channel
}

# elements of each chain of a block's map, as name|cell
proc read_chain_map {file} {
  set chains {}
  if {$file eq ""} {
    return $chains
  }
  set channel [open $file]
  gets $channel
  while {[gets $channel line] >= 0} {
    lassign [split $line \t] chain position name cell
    dict lappend chains $chain "$name|$cell"
  }
  close $channel
  return $chains
}

# tie cells left without a load once the scan ports have been rewired
proc remove_idle_ties {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[lindex [$inst getITerms] 0] getNet]
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
      }
    }
    if {$net ne "NULL"} {
      remove_idle_tie_net $net
    }
  }
}

# a segment's lockup latch stands beside the output port, or beside the port's buffer,
# so that its falling-edge launch loses nothing on the way out; repairs leave it alone
proc hold_latches_at_outputs {} {
  set block [ord::get_db_block]
  foreach latch [$block getInsts] {
    if {![string match scan_lockup_* [$latch getName]]} {
      continue
    }
    set net [[$latch findITerm Q] getNet]
    set target ""
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] ne $latch} {
        set target [$iterm getInst]
      }
    }
    if {$target ne ""} {
      lassign [$target getLocation] x y
    } else {
      set box [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
      set x [$box xMin]
      set y [$box yMin]
    }
    $latch setLocation $x $y
    $latch setPlacementStatus PLACED
    $latch setDoNotTouch 1
  }
}
