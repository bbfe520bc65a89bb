set period 1176.5
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 35.3 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# functional mode: clock muxes on clk, reset synchronizer in use, clock gates on their enables
set_case_analysis 0 [get_ports {test_mode scan_en}]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# electrical environment
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# issue, write and result-enable bundles from the top
set from_top [get_ports {rd_* xb_* op_* wr_* wb_* res_en lr_load}]
set_input_delay {*}$outside -max [expr {$period / 2}] $from_top
set_input_delay {*}$outside -min -1 $from_top
set_output_delay {*}$outside -max [expr {$period / 2}] [get_ports ready]
set_output_delay {*}$outside -min 0 [get_ports ready]

# load-return data from the top's north register
set top_register 150
set_input_delay {*}$outside -max $top_register [get_ports lr_data]
set_input_delay {*}$outside -min -3 [get_ports lr_data]

# south edge, through the top's port buffers
set port_buffer 50
set_input_delay {*}$outside -max [expr {590 + $port_buffer}] [get_ports {res_x res_y}]
# the top's port strip has no room for hold buffers, so the partition takes the top's early share here
set_input_delay {*}$outside -min -23 [get_ports {res_x res_y}]
set_output_delay {*}$outside -max [expr {470 + $port_buffer}] [get_ports opnd_*]
set_output_delay {*}$outside -min 0 [get_ports opnd_*]

# scan chains between neighbouring levels
set feeder_fall [expr {$period / 2}]
set receiver_edge $period
set sending_share 200
set receiving_share 330
set channel [expr {$receiver_edge - $feeder_fall - $sending_share - $receiving_share}]
set_input_delay {*}$outside -max [expr {$feeder_fall + $sending_share + $channel}] [get_ports scan_in]
# scan_in comes from a lockup latch that opens on the falling edge of the feeding level's clock
set_input_delay {*}$outside -min 562 [get_ports scan_in]
set_output_delay {*}$outside -max [expr {$period - $receiver_edge + $channel + $receiving_share}] [get_ports scan_out]
set_output_delay {*}$outside -min 0 [get_ports scan_out]

# rst_n only reaches the reset synchronizer here, whose release is timed inside the partition
set_max_delay -ignore_clock_latency $period -from [get_ports rst_n]
# the synchronizer takes the asserting edge at any time, so the raw reset has no hold check
set_false_path -hold -from [get_ports rst_n]
