source flow/lib/util.tcl

proc fail {message} {
  puts "handoff sdc: FAIL: $message"
  exit 1
}

foreach name {NETLIST SPEF MODE_SDC} {
  if {![file isfile $::env($name)]} {
    fail "missing input $::env($name)"
  }
}
foreach file [concat [env_list BLOCK_LEFS] [env_list BLOCK_LIBS_$::env(CORNER)]] {
  if {![file isfile $file]} {
    fail "missing input $file"
  }
}

# the routed level at one corner, hardened blocks as their views
set corner $::env(CORNER)
read_physical_libraries
read_libraries $corner
read_verilog $::env(NETLIST)
link_design $::env(LEVEL)
read_spef $::env(SPEF)

# Port delays that count from a reference register are recorded as they are read, with the
# text of the constraint that made them, and then set as usual.
set referenced {}

proc take_port_delay {command arguments caller} {
  set options {}
  set flags {}
  set rest $arguments
  while {[string match -* [lindex $rest 0]] && ![string is double -strict [lindex $rest 0]]} {
    set rest [lassign $rest word]
    if {$word in {-clock -reference_pin}} {
      set rest [lassign $rest value]
      dict set options $word $value
    } else {
      lappend flags $word
    }
  }
  if {[dict exists $options -reference_pin]} {
    set held [lmap flag $flags {
      if {$flag in {-clock_fall -source_latency_included -network_latency_included}} {set flag} else continue
    }]
    if {[llength $held]} {
      fail "$command with -reference_pin and [join $held {, }] cannot be written as a plain delay"
    }
    if {[llength $rest] != 2} {
      fail "cannot read the delay and objects of: $caller"
    }
    lassign $rest delay objects
    lappend ::referenced [dict create command $command text $caller clock [dict get $options -clock] \
      pin [dict get $options -reference_pin] flags $flags delay $delay objects $objects]
  }
  ::original_$command {*}$arguments
}

foreach command {set_input_delay set_output_delay} {
  rename $command ::original_$command
  proc $command {args} [format {
    take_port_delay %s $args [dict get [info frame [expr {[info frame] - 1}]] cmd]
  } $command]
}

set globals [info globals]
set ::clock_tree_built 1
read_constraints $::env(MODE_SDC)
set sdc_globals [lmap name [info globals] {if {$name in $globals} continue else {set name}}]
set_propagated_clock [all_clocks]
if {![llength $referenced]} {
  fail "$::env(MODE_SDC) sets no port delay against a reference pin"
}

# early and late arrival of the clock's rising edge at a reference pin, from that edge
proc reference_arrival {clock pin} {
  with_output_to_variable text {report_arrival -digits 6 $pin}
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    fail "cannot read the arrival of $clock at [get_full_name $pin]:\n$text"
  }
  set edge [sta::time_sta_ui [lindex [[get_clocks $clock] waveform] 0]]
  return [list [expr {$early - $edge}] [expr {$late - $edge}]]
}

# An input delay adds the arrival at the reference pin, late for max and early for min. An
# output delay subtracts it, early for max and late for min, as the timer takes the capture
# clock at the reference pin.
proc plain_delay {record side} {
  lassign [reference_arrival [dict get $record clock] [dict get $record pin]] early late
  set delay [dict get $record delay]
  if {[dict get $record command] eq "set_input_delay"} {
    return [expr {$delay + ($side eq "max" ? $late : $early)}]
  }
  return [expr {$delay - ($side eq "max" ? $early : $late)}]
}

# the last word of a command, as written
proc last_word {text} {
  set text [string trim $text]
  for {set at [expr {[string length $text] - 1}]} {$at > 0} {incr at -1} {
    if {[string is space [string index $text $at]]} {
      set head [string range $text 0 $at]
      set tail [string range $text [expr {$at + 1}] end]
      if {[info complete $head] && [info complete $tail]} {
        return $tail
      }
    }
  }
  fail "cannot find the objects of: $text"
}

proc sides {flags} {
  set given [lmap flag $flags {if {$flag in {-max -min}} {string range $flag 1 end} else continue}]
  return [expr {[llength $given] ? $given : {max min}}]
}

proc plain_commands {record} {
  set lines {}
  set flags [lmap flag [dict get $record flags] {if {$flag in {-max -min}} continue else {set flag}}]
  foreach side [sides [dict get $record flags]] {
    set words [list [dict get $record command] -clock [dict get $record clock] -source_latency_included {*}$flags \
      -$side [format %.3f [plain_delay $record $side]] [last_word [dict get $record text]]]
    lappend lines [join $words]
  }
  return $lines
}

# commands of an SDC file as the reader splits them, comments and blank lines included
proc file_commands {path} {
  set channel [open $path]
  set commands {}
  set command ""
  while {[gets $channel line] >= 0} {
    append command $line \n
    if {[string index $line end] ne "\\" && [info complete $command]} {
      lappend commands $command
      set command ""
    }
  }
  close $channel
  if {$command ne ""} {
    fail "$path ends inside a command"
  }
  return $commands
}

set replaced {}
foreach record $referenced {
  dict lappend replaced [string trim [dict get $record text]] $record
}

set written {}
foreach command [file_commands $::env(MODE_SDC)] {
  set text [string trim $command]
  if {[regexp {^source\s+\S*sdc\.tcl$} $text]} {
    continue
  }
  if {[regexp {^set\s+(\S+)\s+\[at_mean_arrival\s+(\S+)\]$} $text -> variable clock]} {
    set pins {}
    foreach record $referenced {
      if {[dict get $record clock] eq $clock} {
        dict set pins [get_full_name [dict get $record pin]] [dict get $record pin]
      }
    }
    dict for {name pin} $pins {
      lassign [reference_arrival $clock $pin] early late
      append written [format "# %s reaches the reference register %s at %.3f ps early and %.3f ps late at %s\n" \
        $clock $name $early $late $corner]
    }
    continue
  }
  if {[regexp {at_mean_arrival|mean_clock_arrival|reference_pin} $text]} {
    fail "cannot resolve: $text"
  }
  if {[dict exists $replaced $text]} {
    set lines {}
    foreach record [dict get $replaced $text] {
      lappend lines {*}[plain_commands $record]
    }
    append written [join [lsort -unique $lines] \n] \n
    dict unset replaced $text
    continue
  }
  append written $command
}
if {[dict size $replaced]} {
  fail "port delays set from inside other commands: [join [dict keys $replaced] {; }]"
}
if {[regexp -line {^.*(\{\*\}|/opt/signoff|at_mean_arrival|-reference_pin).*$} $written line]} {
  fail "the written constraints still depend on the sign-off command's procedures: $line"
}
append written "\n# the port delays above hold this layout's clock arrivals, which count only with propagated clocks\n"
append written "set_propagated_clock \[all_clocks\]\n"
set channel [open $::env(OUT_SDC).tmp w]
puts -nonewline $channel $written
close $channel

# The worst path through the ports of each replaced delay, timed with the project's
# constraints. Without the reference register, the written ones lose the common-path
# credit between it and the launching or capturing register.
proc path_key {end} {
  set start [get_property $end startpoint]
  if {![$start is_top_level_port]} {
    set start [$start instance]
  }
  return [list $start [get_property $end endpoint]]
}

set compared {}
set missing {}
foreach record $referenced {
  set ports [dict get $record objects]
  set direction [expr {[dict get $record command] eq "set_input_delay" ? "-from" : "-to"}]
  foreach side [sides [dict get $record flags]] {
    set label "[dict get $record command] -$side [last_word [dict get $record text]]"
    set ends [find_timing_paths $direction $ports -path_delay $side -group_path_count 100 -endpoint_path_count 1 \
      -sort_by_slack]
    set clocked [lmap end $ends {if {[get_property $end startpoint_clock] in {"" NULL}} continue else {set end}}]
    set unclocked [lmap end $ends {if {$end in $clocked} continue else {set end}}]
    if {[llength $unclocked]} {
      set end [lindex $unclocked 0]
      lappend compared [dict create label $label side $side key [path_key $end] judged 0 \
        slack [get_property $end slack] credit [expr {abs([sta::time_sta_ui [$end check_crpr]])}]]
    }
    if {![llength $clocked]} {
      lappend missing $label
      continue
    }
    set end [lindex $clocked 0]
    lappend compared [dict create label $label side $side key [path_key $end] judged 1 \
      slack [get_property $end slack] credit [expr {abs([sta::time_sta_ui [$end check_crpr]])}]]
  }
}
if {![llength $compared]} {
  fail "no replaced port delay reaches a timed path"
}

# the written constraints alone, in a fresh mode without the sign-off command's procedures
set_mode handoff
foreach name $sdc_globals {
  unset -nocomplain ::$name
}
foreach name {at_mean_arrival mean_clock_arrival} {
  if {[llength [info commands ::$name]]} {
    rename ::$name {}
  }
}
foreach command {set_input_delay set_output_delay} {
  rename $command {}
  rename ::original_$command $command
}
read_constraints $::env(OUT_SDC).tmp

set lines [list "level $::env(LEVEL)" "corner $corner" "constraints $::env(MODE_SDC)" "written $::env(OUT_SDC)"]
set failed 0
set judged 0
foreach item $compared {
  lassign [dict get $item key] start end
  set ends [find_timing_paths -from $start -to $end -path_delay [dict get $item side] -group_path_count 1]
  set slack [expr {[llength $ends] ? [get_property [lindex $ends 0] slack] : "none"}]
  set expected [expr {[dict get $item slack] - [dict get $item credit]}]
  if {![dict get $item judged]} {
    set verdict exception
  } elseif {$slack ne "none" && abs($slack - $expected) < 0.01} {
    set verdict same
    incr judged
  } else {
    set verdict FAIL
    incr judged
    incr failed
  }
  lappend lines [format "%-9s  %-40s  project %9.3f  credit %6.3f  written %9s  %s -> %s" $verdict \
    [dict get $item label] [dict get $item slack] [dict get $item credit] \
    [expr {$slack eq "none" ? "no path" : [format %.3f $slack]}] [get_full_name $start] [get_full_name $end]]
}
foreach label $missing {
  lappend lines [format "%-9s  %-40s  no clocked path in this mode" none $label]
}
lappend lines "judged $judged failed $failed"
set report [open $::env(REPORT_FILE) w]
puts $report [join $lines \n]
close $report
if {$failed} {
  fail "$failed port paths time differently with the written constraints, see $::env(REPORT_FILE)"
}
file rename -force $::env(OUT_SDC).tmp $::env(OUT_SDC)
puts "handoff sdc: pass, $judged port paths time alike; $::env(OUT_SDC)"

