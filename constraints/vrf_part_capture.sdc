set period 5000
set test_period 5000
set pulse 2500
create_clock -name clk -period $period -waveform [list 0 $pulse] [get_ports clk]
set_clock_uncertainty -setup 150 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# capture mode: clk is this partition's scan group clock, which follows test_clk. scan_en stays free, so that
# its edges into the scan flops are timed.
set_case_analysis 1 [get_ports test_mode]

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
set top_edge [expr {$period - $test_period}]

# issue, write and result-enable bundles from the top
set from_top [get_ports {rd_* xb_* op_* wr_* wb_* res_en lr_load}]
set_input_delay {*}$outside -max [expr {$top_edge + $test_period / 2}] $from_top
set_input_delay {*}$outside -min -5 $from_top
set_output_delay {*}$outside -max [expr {$top_edge + $test_period / 2}] [get_ports ready]
set_output_delay {*}$outside -min 0 [get_ports ready]

# load-return data from the top's north register
set top_register 150
set_input_delay {*}$outside -max [expr {$top_edge + $top_register}] [get_ports lr_data]
set_input_delay {*}$outside -min -8 [get_ports lr_data]

# south edge, through the top's port buffers
set port_buffer 50
set_input_delay {*}$outside -max [expr {$top_edge + 590 + $port_buffer}] [get_ports {res_x res_y}]
set_input_delay {*}$outside -min -40 [get_ports {res_x res_y}]
set_output_delay {*}$outside -max [expr {$top_edge + 470 + $port_buffer}] [get_ports opnd_*]
set_output_delay {*}$outside -min 0 [get_ports opnd_*]

# scan enable, from the tester through the top's buffer tree
set tester_budget 2000
set top_tree 1250
set_input_delay {*}$outside -max [expr {$top_edge + $tester_budget + $top_tree}] [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]

# scan chains between neighbouring groups
set feeder_fall $pulse
set receiver_edge $period
set partition_share 1000
set channel 500
set_input_delay {*}$outside -max [expr {$feeder_fall + $partition_share + $channel}] [get_ports scan_in]
set_input_delay {*}$outside -min -15 [get_ports scan_in]
set_output_delay {*}$outside -max [expr {$period - $receiver_edge + $channel + $partition_share}] [get_ports scan_out]
set_output_delay {*}$outside -min 0 [get_ports scan_out]

# the synchronizer is bypassed in test mode, so rst_n reaches the flops and ready directly, within one group clock period
set_max_delay -ignore_clock_latency $period -from [get_ports rst_n]
# the tester moves rst_n only while the group clocks are stopped, so it has no hold check
set_false_path -hold -from [get_ports rst_n]
