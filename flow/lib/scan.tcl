proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    flow_error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[plain_name $name]_net"]
    $bterm connect $net
  }
  return $net
}

# A new net takes its port's name with the bit index joined by an underscore, as in
# scan_out_3_chain. The parasitics reader skips net names with brackets inside them.
proc plain_name {name} {
  return [string map {[ _ ] {}} $name]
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
  set net [odb::dbNet_create $block "[plain_name $name]_chain"]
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

# One line for each element of a chain, from scan_in to scan_out. An element inside a
# hardened block is named by its path and listed with the block's own cell. The polarity
# is that of the element's output against scan_in, counted along the whole chain.
proc write_chain_map {file chains} {
  set channel [open $file w]
  puts $channel "chain\tposition\tinstance\tcell\tpolarity"
  foreach {chain elements} $chains {
    set position 0
    set inverted 0
    foreach element $elements {
      lassign [split $element |] name cell
      set inst [[ord::get_db_block] findInst $name]
      if {$inst ne "NULL"} {
        set cell [[$inst getMaster] getName]
      }
      set inverted [expr {$inverted ^ [output_inverts $cell]}]
      set polarity [expr {$inverted ? "inverted" : "true"}]
      puts $channel "$chain\t$position\t[string map {\\ {}} $name]\t$cell\t$polarity"
      incr position
    }
  }
  close $channel
}

# a chain element whose only data output is QN, such as SDFH, inverts what it shifts
proc output_inverts {cell} {
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} {
    flow_error "no cell $cell for a chain element"
  }
  return [expr {[$master findMTerm QN] ne "NULL" && [$master findMTerm Q] eq "NULL"}]
}

# elements of each chain of a block's map, as name|cell, with the columns found by name
proc read_chain_map {file} {
  set chains {}
  if {$file eq ""} {
    return $chains
  }
  set channel [open $file]
  set header [split [gets $channel] \t]
  foreach column {chain instance cell} {
    set index($column) [lsearch -exact $header $column]
    if {$index($column) < 0} {
      flow_error "chain map $file has no column $column"
    }
  }
  while {[gets $channel line] >= 0} {
    set words [split $line \t]
    if {[llength $words] != [llength $header]} {
      flow_error "chain map $file: line '$line' does not match its header"
    }
    dict lappend chains [lindex $words $index(chain)] "[lindex $words $index(instance)]|[lindex $words $index(cell)]"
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

# The buffers and inverters that earlier repairs hung on a net are taken out, and their
# loads return to the net. Loads that took the net inverted, such as the test clocking's
# own logic at the top, go behind one inverter of the kind that fed them.
proc strip_buffer_tree {net} {
  set loads {}
  set inverted_loads {}
  set inverter_master ""
  set cells {}
  set queue [list $net 0]
  while {[llength $queue]} {
    set queue [lassign $queue current inverted]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV)} [[$inst getMaster] getName] -> kind]} {
        lappend cells $inst
        if {$kind eq "INV" && $inverter_master eq ""} {
          set inverter_master [$inst getMaster]
        }
        lappend queue [[$inst findITerm Y] getNet] [expr {$inverted ^ ($kind eq "INV")}]
      } elseif {$inverted} {
        lappend inverted_loads $iterm
      } else {
        lappend loads $iterm
      }
    }
  }

  foreach iterm [concat $loads $inverted_loads] {
    $iterm disconnect
  }
  foreach inst $cells {
    set output [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  }
  foreach iterm $loads {
    $iterm connect $net
  }
  if {[llength $inverted_loads]} {
    set block [ord::get_db_block]
    set inverter [odb::dbInst_create $block $inverter_master "[$net getName]_inverter"]
    set output [odb::dbNet_create $block "[$net getName]_inverted"]
    [$inverter findITerm A] connect $net
    [$inverter findITerm Y] connect $output
    set x 0
    set y 0
    foreach iterm $inverted_loads {
      $iterm connect $output
      lassign [iterm_location $iterm] pin_x pin_y
      incr x $pin_x
      incr y $pin_y
    }
    $inverter setLocation [expr {$x / [llength $inverted_loads]}] [expr {$y / [llength $inverted_loads]}]
    $inverter setPlacementStatus PLACED
    lappend loads [$inverter findITerm A]
  }
  return $loads
}

proc iterm_location {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# pins halved across the longer side of their box until each group holds at most size
proc location_groups {iterms size} {
  if {[llength $iterms] <= $size} {
    return [list $iterms]
  }
  set keyed [lmap iterm $iterms {concat [list $iterm] [iterm_location $iterm]}]
  set xs [lmap item $keyed {lindex $item 1}]
  set ys [lmap item $keyed {lindex $item 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set keyed [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $keyed]
  set sorted [lmap item $keyed {lindex $item 0}]
  set half [expr {[llength $sorted] / 2}]
  return [concat [location_groups [lrange $sorted 0 [expr {$half - 1}]] $size] \
    [location_groups [lrange $sorted $half end] $size]]
}

# A buffer tree on a port's net. The loads are grouped by location, each group gets a
# buffer at its centre, and those buffers are grouped again for the next level, until one
# group is left for a root buffer beside the port. Levels are given from the loads up as
# {cell size}, the last one repeated, so every load sits behind the same number of cells.
proc build_enable_tree {port levels root_cell} {
  set block [ord::get_db_block]
  set net [port_net $port]
  set loads [strip_buffer_tree $net]
  set level 0
  while {1} {
    lassign [lindex $levels [expr {min($level, [llength $levels] - 1)}]] cell size
    if {[llength $loads] <= $size} {
      break
    }
    set master [[ord::get_db] findMaster $cell]
    set inputs {}
    set index 0
    foreach group [location_groups $loads $size] {
      set x 0
      set y 0
      foreach iterm $group {
        lassign [iterm_location $iterm] pin_x pin_y
        incr x $pin_x
        incr y $pin_y
      }
      set inst [odb::dbInst_create $block $master "${port}_buffer_${level}_$index"]
      set output [odb::dbNet_create $block "${port}_${level}_$index"]
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $output
      }
      [$inst findITerm Y] connect $output
      [$inst findITerm A] connect $net
      $inst setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
      $inst setPlacementStatus PLACED
      lappend inputs [$inst findITerm A]
      incr index
    }
    puts "$port tree level $level: $index $cell for [llength $loads] loads"
    set loads $inputs
    incr level
  }

  # the root stands in the row nearest the port
  set root [odb::dbInst_create $block [[ord::get_db] findMaster $root_cell] "${port}_buffer_root"]
  set output [odb::dbNet_create $block "${port}_root"]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  [$root findITerm Y] connect $output
  [$root findITerm A] connect $net
  lassign [pin_location $port] x y
  lassign [core_box] core_x0 core_y0 core_x1 core_y1
  set y [expr {min(max($y, $core_y0), $core_y1 - 0.27)}]
  $root setLocation [dbu $x] [dbu $y]
  $root setPlacementStatus PLACED
  puts "$port tree root: $root_cell for [llength $loads] loads"
}
