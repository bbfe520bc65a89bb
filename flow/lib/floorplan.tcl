proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc die_box {} {
  set die [[ord::get_db_block] getDieArea]
  return [list [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]]
}

proc core_box {} {
  set core [[ord::get_db_block] getCoreArea]
  return [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]]
}

# nearest routing track of a layer, across its preferred direction
proc snap_to_track {layer position} {
  set block [ord::get_db_block]
  set tech_layer [[[ord::get_db] getTech] findLayer $layer]
  set grid [$block findTrackGrid $tech_layer]
  if {[$tech_layer getDirection] eq "VERTICAL"} {
    lassign [$grid getGridPatternX 0] origin count step
  } else {
    lassign [$grid getGridPatternY 0] origin count step
  }
  set index [expr {round(([dbu $position] - $origin) / double($step))}]
  set index [expr {max(0, min($count - 1, $index))}]
  return [microns [expr {$origin + $index * $step}]]
}

# ports in the given order, spread evenly from one point of an edge to another,
# the layers taken in turn
proc place_pin_row {ports edge from to layers} {
  lassign [die_box] x0 y0 x1 y1
  set count [llength $ports]
  if {$count == 0} {
    return
  }
  set step [expr {double($to - $from) / $count}]
  set index 0
  foreach port $ports {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set along [snap_to_track $layer [expr {$from + ($index + 0.5) * $step}]]
    switch $edge {
      bottom { set location [list $along $y0] }
      top { set location [list $along $y1] }
      left { set location [list $x0 $along] }
      right { set location [list $x1 $along] }
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

# bus bits in index order, so that a[2] follows a[1] and not a[19]
proc port_names {pattern} {
  set names {}
  foreach port [get_ports -quiet $pattern] {
    lappend names [get_full_name $port]
  }
  return [lsort -command compare_bits $names]
}

proc compare_bits {left right} {
  regexp {^(.*?)(?:\[([0-9]+)\])?$} $left -> left_base left_bit
  regexp {^(.*?)(?:\[([0-9]+)\])?$} $right -> right_base right_bit
  set order [string compare $left_base $right_base]
  if {$order != 0} {
    return $order
  }
  if {$left_bit eq "" || $right_bit eq ""} {
    return [string compare $left_bit $right_bit]
  }
  return [expr {$left_bit - $right_bit}]
}

# layer and centre of a placed block's pin
proc block_pin {inst_name pin_name} {
  set inst [[ord::get_db_block] findInst $inst_name]
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    flow_error "no pin $pin_name on $inst_name"
  }
  set box [$iterm getBBox]
  set shape [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
  return [list [[$shape getTechLayer] getName] [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc insts_of_master {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc block_insts {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  return $found
}

# a macro is placed where it is told, and no later step moves it
proc place_macro_at {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

proc check_macros {allowed_orientations} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set boxes {}
  set faults {}
  foreach inst [block_insts] {
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isPlaced]} {
      lappend faults "$name is not placed"
      continue
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      lappend faults "$name is off the manufacturing grid"
    }
    if {[$inst getOrient] ni $allowed_orientations} {
      lappend faults "$name has orientation [$inst getOrient]"
    }
    foreach other $boxes {
      lassign $other other_name x0 y0 x1 y1
      if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
        lappend faults "$name overlaps $other_name"
      }
    }
    lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if {[llength $faults]} {
    flow_error "illegal macros:\n[join $faults \n]"
  }
  puts "macros: [llength $boxes] placed legally"
}

# every supply pin on its net, and each net a connected grid
proc check_supplies {} {
  set faults {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [$iterm getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $faults]} {
    flow_error "[llength $faults] supply pins are not connected, such as [lrange $faults 0 9]"
  }
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
      flow_error "supply $net: $message"
    }
  }
  puts "supplies: every supply pin connected, grid checked"
}
