source flow/lib/util.tcl
source flow/lib/floorplan.tcl
source flow/lib/clock.tcl
source flow/lib/route.tcl
source flow/$::env(LEVEL)/setup.tcl

load_design {SS FF}
source flow/$::env(LEVEL)/clock.tcl
read_clocked_constraints

# Fill goes in after routing, as filler cells alone. These carry only the rails that the
# followpins already draw, while decap cells would bring M1 shapes that the router never saw.
filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies

# the database and DEF are written before extraction, which drops the router's patches
report_cells cells.txt
save_stage final
set physical_only [insts_masters {TAPCELL* FILLER*}]
write_verilog -remove_cells $physical_only [stage_file final.v]

# The layout tool's own extraction gave this top 8.6% more capacitance than sign-off's, and
# read its worst hold 1.4 ps better, so the final parasitics come from sign-off's extractor.
extract_to_spef [stage_file final.def] [stage_file final.spef] [stage_file extract.log]
read_spef [stage_file final.spef]
report_clock_tree clock.txt $clock_name $macro_master $macro_clock_pins
report_timing_summary timing.txt
report_check_types -max_slew -max_capacitance -max_fanout > [stage_file electrical.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators >> [stage_file electrical.rpt]

# the test modes on the same parasitics
foreach sdc [env_list TEST_SDC_FILES] {
  read_constraints $sdc
  set_propagated_clock [all_clocks]
  report_slack_summary timing_[file rootname [file tail $sdc]].txt
}
