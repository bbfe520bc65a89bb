source flow/lib/util.tcl

# The partition alone, as its own constraints time it at one corner: for every input port,
# the earliest data at the outputs of the cells that the port drives (its first stage),
# counted from the clock edge at the partition's clock port. These are the arrivals that
# the partition's hold repair and sign-off assumed; port_context.tcl measures the same pins
# in the assembled block. Both are given from the late clock at the reference register.

foreach name {PART_NETLIST PART_SPEF MODE_SDC REPORT_FILE} {
  if {![file isfile $::env($name)] && $name ne "REPORT_FILE"} {
    flow_error "missing input $::env($name)"
  }
}
foreach lib $::env(LIBS_$::env(CORNER)) {
  read_liberty $lib
}
read_verilog $::env(PART_NETLIST)
link_design vrf_part
# parasitics before the constraints, as sign-off reads them, so that the reference registers
# of the port delays are chosen on the routed wires
read_spef $::env(PART_SPEF)
set ::clock_tree_built 1
read_constraints $::env(MODE_SDC)
set_propagated_clock [all_clocks]

# earliest rise and fall arrival at a pin over every launching clock, "---" where none
proc earliest_edges {pin} {
  with_output_to_variable text {report_arrival -digits 3 $pin}
  set rise ---
  set fall ---
  foreach line [split $text \n] {
    if {[regexp {^\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)} $line -> clock edge rise_early - fall_early -]} {
      if {$rise_early ne "---" && ($rise eq "---" || $rise_early < $rise)} {
        set rise $rise_early
      }
      if {$fall_early ne "---" && ($fall eq "---" || $fall_early < $fall)} {
        set fall $fall_early
      }
    }
  }
  return [list $rise $fall]
}

# The register that the constraints chose as the reference of the port delays, and the late
# clock at it. Both analyses count data from the late clock at this register, the one that
# a hold check takes, so that a difference in the clock tree's input (the driving cell here,
# the top's tree in the block) stands on both sides.
set words [at_mean_arrival clk]
set at [lsearch -exact $words -reference_pin]
if {$at < 0} {
  flow_error "the constraints name no reference register for clk: $words"
}
set reference [get_full_name [lindex $words $at+1]]
set reference_late ""
with_output_to_variable text {report_arrival -digits 3 [get_pins $reference]}
foreach line [split $text \n] {
  if {[regexp {^\((\S+) \^\) r (\S+):(\S+) f} $line -> clock early late] && $early ne "---"} {
    set reference_early $early
    set reference_late $late
    break
  }
}
if {$reference_late eq ""} {
  flow_error "no rising clock arrival at $reference"
}

set report [open $::env(REPORT_FILE) w]
puts $report "mode $::env(MODE)"
puts $report "corner $::env(CORNER)"
puts $report "input part_netlist [file mtime $::env(PART_NETLIST)] $::env(PART_NETLIST)"
puts $report "input part_spef [file mtime $::env(PART_SPEF)] $::env(PART_SPEF)"
puts $report "reference $reference early_ps $reference_early late_ps $reference_late"
set stages 0
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {[regexp {^(clk|rst_n|test_mode)$} $name]} continue
  set loads {}
  foreach pin [get_pins -of_objects [get_nets -of_objects $port]] {
    if {[get_property $pin direction] eq "input"} {
      lappend loads $pin
    }
  }
  if {![llength $loads]} {
    puts $report "unloaded $name"
    continue
  }
  # through a combinational cell, the data at its output, where the slew at the port has
  # counted; at a register or macro, the data at the input itself
  foreach load $loads {
    set through {}
    foreach output [get_pins -of_objects [$load instance] -filter "direction == output"] {
      if {[llength [get_timing_edges -from $load -to $output]]} {
        lappend through $output
      }
    }
    if {![llength $through]} {
      set through [list $load]
    }
    foreach pin $through {
      lassign [earliest_edges $pin] rise fall
      foreach edge {rise fall} {
        if {[set $edge] ne "---"} {
          set $edge [format %.3f [expr {[set $edge] - $reference_late}]]
        }
      }
      puts $report "stage $name [get_full_name $pin] $rise $fall"
      incr stages
    }
  }
}
puts $report "stages $stages"
close $report
