proc flow_error {message} {
  puts "FLOW ERROR: $message"
  exit 1
}

proc stage_file {name} {
  return [file join $::env(STAGE_DIR) $name]
}

# one corner, or several named after their library sets (SS, TT, FF), each with the
# hardened blocks' views of that corner
proc read_libraries {corners} {
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    set option [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    foreach lib [concat $::env(LIBS_$corner) [env_list BLOCK_LIBS_$corner]] {
      read_liberty {*}$option $lib
    }
  }
}

proc env_list {name} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return {}
}

proc read_physical_libraries {} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS) [env_list BLOCK_LEFS]] {
    read_lef $lef
  }
}

# a stage starts from the synthesized netlist or from the database of the stage before
proc load_design {{corners SS}} {
  set input $::env(INPUT_DB)
  if {[file extension $input] eq ".v"} {
    read_physical_libraries
    read_libraries $corners
    read_verilog $input
    link_design $::env(LEVEL)
  } else {
    read_db $input
    read_libraries $corners
  }
  set_dont_use $::env(DONT_USE)
  source $::env(RC_FILE)
  run_hook after_load
}

# the layout tool's own settings and options live with the tool, out of the flow
proc load_hooks {} {
  if {![info exists ::hooks_loaded]} {
    set ::hooks_loaded 1
    if {[env_list PNR_HOOKS] ne ""} {
      source $::env(PNR_HOOKS)
    }
  }
}

proc run_hook {name} {
  load_hooks
  if {[llength [info procs ::hook_$name]]} {
    ::hook_$name
  }
}

proc tool_options {command} {
  load_hooks
  if {[llength [info procs ::options_$command]]} {
    return [::options_$command]
  }
  return {}
}

# A level may keep part of every slew limit in hand during repair, since the extracted
# wires of long nets come out slower than their estimates.
proc slew_margin_options {} {
  if {[info exists ::slew_margin]} {
    return [list -slew_margin $::slew_margin]
  }
  return {}
}

# constraints must name only what exists
proc read_constraints {{sdc ""}} {
  if {$sdc eq ""} {
    set sdc $::env(SDC_FILE)
  }
  with_output_to_variable text {read_sdc $sdc}
  puts -nonewline $text
  set misses [regexp -all -inline -line {^.*(not found|does nothing|matches nothing).*$} $text]
  if {[llength $misses]} {
    flow_error "constraints in $sdc name objects that do not exist:\n[join $misses \n]"
  }
}

proc check_unconstrained {} {
  with_output_to_variable text {check_setup -verbose -unconstrained_endpoints -no_clock}
  puts -nonewline $text
  if {[regexp {There (is|are) ([0-9]+) (unconstrained endpoint|unclocked)} $text]} {
    flow_error "unconstrained endpoints or unclocked registers, see above"
  }
}

proc save_stage {name} {
  write_db [stage_file $name.odb.tmp]
  write_def [stage_file $name.def]
  file rename -force [stage_file $name.odb.tmp] [stage_file $name.odb]
}

# names of the masters in use that match any of the patterns
proc insts_masters {patterns} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        dict set names $name 1
      }
    }
  }
  return [dict keys $names]
}

proc corners {} {
  return [lmap scene [sta::scenes] {$scene name}]
}

# worst and total slack of each corner
proc report_slack_summary {name} {
  set file [stage_file $name]
  set channel [open $file w]
  set several [expr {[llength [corners]] > 1}]
  foreach corner [corners] {
    set scene [expr {$several ? [list -scene $corner] : {}}]
    set suffix [expr {$several ? "_[string tolower $corner]" : ""}]
    puts $channel "setup_wns_ps$suffix [format %.1f [worst_slack -max {*}$scene]]"
    puts $channel "setup_tns_ps$suffix [format %.1f [total_negative_slack -max {*}$scene]]"
    puts $channel "hold_wns_ps$suffix [format %.1f [worst_slack -min {*}$scene]]"
    puts $channel "hold_tns_ps$suffix [format %.1f [total_negative_slack -min {*}$scene]]"
  }
  close $channel
  puts [read [open $file]]
}

# the summary, then the worst endpoints and paths
proc report_timing_summary {name} {
  report_slack_summary $name
  report_checks -path_delay max -group_path_count 20 -format end > [stage_file setup_ends.rpt]
  report_checks -path_delay max -to [all_registers -data_pins] -group_path_count 20 -format end \
    > [stage_file setup_register_ends.rpt]
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > [stage_file setup_paths.rpt]
  report_checks -path_delay min -group_path_count 20 -format end > [stage_file hold_ends.rpt]
  report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} > [stage_file hold_paths.rpt]
}

# cell counts and areas without taps and fill. Hold buffers are the cells that hold repair
# named hold<N>, and their share is taken of the cell area.
proc report_cells {name} {
  set block [ord::get_db_block]
  set cells 0
  set area 0.0
  set macros 0
  set macro_area 0.0
  set hold_buffers 0
  set hold_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set size [expr {[$master getWidth] * [$master getHeight] / pow([$block getDbUnitsPerMicron], 2)}]
    if {[$master isBlock]} {
      incr macros
      set macro_area [expr {$macro_area + $size}]
    } elseif {![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      incr cells
      set area [expr {$area + $size}]
      if {[regexp {^hold[0-9]+$} [$inst getName]]} {
        incr hold_buffers
        set hold_area [expr {$hold_area + $size}]
      }
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / pow([$block getDbUnitsPerMicron], 2)}]
  set channel [open [stage_file $name] w]
  puts $channel "cells $cells"
  puts $channel "cell_area_um2 [format %.1f $area]"
  puts $channel "macros $macros"
  puts $channel "macro_area_um2 [format %.1f $macro_area]"
  puts $channel "core_area_um2 [format %.1f $core_area]"
  puts $channel "utilization_pct [format %.1f [expr {100.0 * ($area + $macro_area) / $core_area}]]"
  puts $channel "hold_buffers $hold_buffers"
  puts $channel "hold_buffer_area_um2 [format %.1f $hold_area]"
  puts $channel "hold_buffer_share_pct [format %.2f [expr {100.0 * $hold_area / max($area, 1.0)}]]"
  close $channel
  puts [read [open [stage_file $name]]]
}
