set period 1176.5
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 35.3 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

set fabric_period 2000
create_clock -name hclk -period $fabric_period [get_ports hclk]
set_clock_uncertainty -setup 60 [get_clocks hclk]
set_clock_uncertainty -hold 10 [get_clocks hclk]

# test_clk still runs the scan group rotation, whose gates stay closed in this mode
set test_period 5000
create_clock -name test_clk -period $test_period [get_ports test_clk]
set_clock_uncertainty -setup 150 [get_clocks test_clk]
set_clock_uncertainty -hold 10 [get_clocks test_clk]

# functional mode: clock muxes on clk and hclk, reset synchronizers in use, group gates closed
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
set_load 10 [get_ports {ahb_hrdata ahb_hreadyout ahb_hresp scan_out}]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# north edge
set_input_delay {*}$core -max 530 [get_ports pair_*]
set_input_delay {*}$core -min 0 [get_ports pair_*]
set_input_delay {*}$core -max 640 [get_ports lr_*]
set_input_delay {*}$core -min 0 [get_ports lr_*]
set_output_delay {*}$core -max 530 [get_ports credit_*]
set_output_delay {*}$core -min 0 [get_ports credit_*]

# south edge
set_input_delay {*}$core -max 590 [get_ports res_*]
set_input_delay {*}$core -min 0 [get_ports res_*]
set_output_delay {*}$core -max 470 [get_ports opnd_*]
set_output_delay {*}$core -min 0 [get_ports opnd_*]

# west edge, AHB-Lite
set ahb_inputs [get_ports {ahb_hsel ahb_haddr ahb_htrans ahb_hwrite ahb_hsize ahb_hburst ahb_hprot ahb_hwdata ahb_hready}]
set ahb_outputs [get_ports {ahb_hrdata ahb_hreadyout ahb_hresp}]
set_input_delay {*}$fabric -max 1000 $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set_output_delay {*}$fabric -max 1000 $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

# west edge, scan chains
set latch_open [expr {$period / 2}]
set sending_share 200
set receiving_share 330
set channel [expr {$period - $latch_open - $sending_share - $receiving_share}]
set_input_delay {*}$core -max [expr {$latch_open + $sending_share}] [get_ports scan_in]
# scan_in comes from a lockup latch that opens on the falling edge, so it never moves before that edge
set_input_delay {*}$core -min $latch_open [get_ports scan_in]
set_output_delay {*}$core -max [expr {$channel + $receiving_share}] [get_ports scan_out]
set_output_delay {*}$core -min 0 [get_ports scan_out]

# the partitions' timing model checks rst_n at its pin, which needs a clocked start to be timed
set_input_delay {*}$core 0 [get_ports rst_n]
# rst_n reaches the clears of the reset synchronizers, in the top and in each partition, and the first
# stage of the synchronizer that gives the fabric the core's reset state
set_max_delay -ignore_clock_latency $period -from [get_ports rst_n]
# the clears take the asserting edge at any time and the fabric's synchronizer takes either edge, so the
# raw reset has no hold check
set_false_path -hold -from [get_ports rst_n]
# the partitions synchronize rst_n inside, and their pins need a bound of their own
set_max_delay -ignore_clock_latency $period -to [get_pins {u_part0/rst_n u_part1/rst_n u_part2/rst_n u_part3/rst_n}]

# hresetn reaches only the fabric's reset synchronizer, whose output gates the AHB outputs at once and
# resets the fabric's state through one more flop
set_max_delay -ignore_clock_latency $fabric_period -from [get_ports hresetn]
# the synchronizer takes the asserting edge at any time, so the raw reset has no hold check
set_false_path -hold -from [get_ports hresetn]

# clk and hclk meet only in the mode and snapshot handshakes, whose data is held while the toggle crosses two flops
set_max_delay -ignore_clock_latency $period -from [get_clocks hclk] -to [get_clocks clk]
# the same bound toward the fabric, one hclk period
set_max_delay -ignore_clock_latency $fabric_period -from [get_clocks clk] -to [get_clocks hclk]
# asynchronous clocks have no common edge for a hold check
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
# the same toward the fabric
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
