source flow/lib/util.tcl

# inputs
foreach name {LEVEL RESETS MODE_SDC REPORT_FILE} {
  if {[env_list $name] eq ""} {
    flow_error "no $name given"
  }
}
set database [env_list TOP_DB]
set design [expr {$database ne "" ? $database : [env_list TOP_NETLIST]}]
foreach file [list $design $::env(MODE_SDC) {*}[env_list BLOCK_LIBS_SS]] {
  if {$file eq "" || ![file isfile $file]} {
    flow_error "missing input '$file'"
  }
}

# the database where one is named, else the netlist linked from Liberty
if {$database ne ""} {
  read_db $database
  read_libraries SS
} else {
  read_libraries SS
  read_verilog $design
  link_design $::env(LEVEL)
}

# Path exceptions change what is timed, not what is connected, and a false path from a reset would
# hide what it reaches, so they are left out while the mode's constraints are read. Clocks, case
# analysis and disabled arcs stay.
foreach command {set_false_path set_multicycle_path set_max_delay set_min_delay set_clock_groups} {
  proc ::$command {args} {}
}
read_constraints $::env(MODE_SDC)

# the kit's asynchronous clear and set pins
set clear_pins {RESETN SETN}
set blocks [env_list BLOCKS]

# A generated clock belongs to the clock at its source pin or, at a divider's output, to the
# clock of the register that drives it. A clock that cannot be traced keeps its own name.
proc clock_roots {clock {depth 0}} {
  set name [get_name $clock]
  if {![get_property $clock is_generated] || $depth > 8} {
    return [list $name]
  }
  set masters {}
  foreach source [get_property $clock sources] {
    set found [lsearch -all -inline -not -exact [lmap other [get_property $source clocks] {get_name $other}] $name]
    if {![llength $found] && ![get_property $source is_port]} {
      foreach pin [get_pins -of_objects [get_property $source instance] -filter "direction == input"] {
        lappend found {*}[lmap other [get_property $pin clocks] {get_name $other}]
      }
    }
    lappend masters {*}$found
  }
  set roots {}
  foreach master [lsort -unique $masters] {
    if {$master ne $name} {
      lappend roots {*}[clock_roots [get_clocks $master] [expr {$depth + 1}]]
    }
  }
  return [expr {[llength $roots] ? [lsort -unique $roots] : [list $name]}]
}

proc root_names {clocks} {
  set roots {}
  foreach clock $clocks {
    lappend roots {*}[clock_roots $clock]
  }
  return [lsort -unique $roots]
}

# clocks at the register's clock pins, or at any clocked input of another cell
proc instance_domains {inst} {
  set inputs [get_pins -of_objects $inst -filter "direction == input"]
  set clocks {}
  foreach pin $inputs {
    if {[get_property $pin is_register_clock]} {
      lappend clocks {*}[get_property $pin clocks]
    }
  }
  if {![llength $clocks]} {
    foreach pin $inputs {
      lappend clocks {*}[get_property $pin clocks]
    }
  }
  return [root_names $clocks]
}

proc is_clear_pin {pin} {
  if {[get_property $pin is_port]} {
    return 0
  }
  return [expr {[get_property $pin lib_pin_name] in $::clear_pins
    && [get_property [get_property $pin instance] is_sequential]}]
}

# Every endpoint that a reset reaches, each with its pin, the clock of its check and the clear
# pins on the one path found to it. Unconstrained paths are asked for too, so that a register
# without a clock in this mode is not lost.
proc reached {port args} {
  set found {}
  foreach path [find_timing_paths -from [get_ports $port] -path_delay max -unconstrained \
      -group_path_count 10000000 -endpoint_path_count 1 -unique_paths_to_endpoint {*}$args] {
    set pin [get_property $path endpoint]
    set clock [get_property $path endpoint_clock]
    set clears {}
    foreach point [get_property $path points] {
      set crossed [get_property $point pin]
      if {[is_clear_pin $crossed]} {
        dict set clears [get_full_name $crossed] $crossed
      }
    }
    dict set found [get_full_name $pin] [list $pin [expr {$clock eq "" ? "" : [get_name $clock]}] $clears]
  }
  return $found
}

proc describe {pin clock} {
  set domains [expr {$clock eq "" ? {} : [clock_roots [get_clocks $clock]]}]
  if {[get_property $pin is_port]} {
    return [list port [get_full_name $pin] - $domains]
  }
  set inst [get_property $pin instance]
  set lib_pin [get_property $pin lib_pin_name]
  if {[get_property $inst ref_name] in $::blocks} {
    set kind block
  } elseif {[get_property $inst is_macro] || [get_property $inst is_memory]} {
    set kind macro
    set domains [instance_domains $inst]
  } elseif {[get_property $inst is_sequential]} {
    set kind register
    set domains [instance_domains $inst]
  } elseif {$clock ne ""} {
    set kind check
  } else {
    set kind pin
  }
  return [list $kind [get_full_name $inst] $lib_pin $domains]
}

set report [open $::env(REPORT_FILE).tmp w]
puts $report "input design [file mtime $design] $design"
puts $report "input constraints [file mtime $::env(MODE_SDC)] $::env(MODE_SDC)"
foreach clock [all_clocks] {
  puts $report "clock [get_name $clock] [join [clock_roots $clock] ,]"
}

# endpoints reached through logic alone
set sta_preset_clear_arcs_enabled 0
foreach port $::env(RESETS) {
  set direct($port) [reached $port]
}

# then with every flop's clear and set followed to its output, and each clear pin on the way
# asked for on its own, so that an endpoint lists every clear pin that leads to it
set sta_preset_clear_arcs_enabled 1
foreach port $::env(RESETS) {
  set ends [reached $port]
  puts $report "reset $port endpoints [dict size $ends]"

  set clears {}
  dict for {name found} $ends {
    lassign $found pin clock crossed
    set clears [dict merge $clears $crossed]
    if {[is_clear_pin $pin]} {
      dict set clears $name $pin
    }
  }
  set via {}
  dict for {clear pin} $clears {
    foreach name [dict keys [reached $port -through $pin]] {
      if {$name ne $clear} {
        dict lappend via $name $clear
      }
    }
  }

  dict for {name found} $ends {
    lassign $found pin clock
    lassign [describe $pin $clock] kind object lib_pin domains
    set sources {}
    if {[dict exists $direct($port) $name]} {
      lappend sources direct
    }
    if {[dict exists $via $name]} {
      lappend sources {*}[lsort -unique [dict get $via $name]]
    }
    if {![llength $sources]} {
      set sources unattributed
    }
    set domain_field [expr {[llength $domains] ? [join $domains ,] : "-"}]
    foreach source $sources {
      puts $report "reach $port $kind $object $lib_pin $domain_field $source"
    }
  }
}
puts $report end
close $report
file rename -force $::env(REPORT_FILE).tmp $::env(REPORT_FILE)
