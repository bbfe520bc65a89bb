source flow/scripts/stagger_report.tcl

# hold of every link along the chains, one path for each scan input
set link_ends [concat [get_pins -hierarchical */SI] \
  [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ DLL*"] -filter "name == D"]]
set links [find_timing_paths -path_delay min -to $link_ends -group_path_count 1000000 -endpoint_path_count 1]

set pairs [open $::env(PAIRS_FILE) w]
puts $pairs "corner $::env(CORNER)"
write_inputs $pairs
puts $pairs "ends [llength $link_ends]"
foreach path $links {
  puts $pairs [format "link %s %s %.2f" [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]] [get_property $path slack]]
}
close $pairs
