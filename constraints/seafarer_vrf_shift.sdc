set test_period 5000
set pulse 2500
create_clock -name test_clk -period $test_period -waveform [list 0 $pulse] [get_ports test_clk]
set_clock_uncertainty -setup 150 [get_clocks test_clk]
set_clock_uncertainty -hold 10 [get_clocks test_clk]

# each group gate passes every fifth test_clk pulse, in the order top, p3, p2, p1, p0
create_generated_clock -name scan_clk_top -source [get_ports test_clk] -edges {1 2 11} [get_pins u_test_clocking.u_gate_top.u_cell/GCLK]
# p3 shifts one test_clk period after the top
create_generated_clock -name scan_clk_p3 -source [get_ports test_clk] -edges {3 4 13} [get_pins u_test_clocking.u_gate_p3.u_cell/GCLK]
# p2 shifts two test_clk periods after the top
create_generated_clock -name scan_clk_p2 -source [get_ports test_clk] -edges {5 6 15} [get_pins u_test_clocking.u_gate_p2.u_cell/GCLK]
# p1 shifts three test_clk periods after the top
create_generated_clock -name scan_clk_p1 -source [get_ports test_clk] -edges {7 8 17} [get_pins u_test_clocking.u_gate_p1.u_cell/GCLK]
# p0 shifts four test_clk periods after the top
create_generated_clock -name scan_clk_p0 -source [get_ports test_clk] -edges {9 10 19} [get_pins u_test_clocking.u_gate_p0.u_cell/GCLK]
set_clock_uncertainty -setup 750 [get_clocks scan_clk_*]
set_clock_uncertainty -hold 10 [get_clocks scan_clk_*]

# shift mode: every flop on its group clock, reset synchronizers bypassed, scan flops on their scan inputs
set_case_analysis 1 [get_ports {test_mode scan_en}]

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
set tester [at_mean_arrival test_clk]
set group [at_mean_arrival scan_clk_top]

# north edge
set_input_delay {*}$group -max 530 [get_ports pair_*]
set_input_delay {*}$group -min 0 [get_ports pair_*]
set_input_delay {*}$group -max 640 [get_ports lr_*]
set_input_delay {*}$group -min 0 [get_ports lr_*]
set_output_delay {*}$group -max 530 [get_ports credit_*]
set_output_delay {*}$group -min 0 [get_ports credit_*]

# south edge
set_input_delay {*}$group -max 590 [get_ports res_*]
set_input_delay {*}$group -min 0 [get_ports res_*]
set_output_delay {*}$group -max 470 [get_ports opnd_*]
set_output_delay {*}$group -min 0 [get_ports opnd_*]

# west edge, AHB-Lite
set ahb_inputs [get_ports {ahb_hsel ahb_haddr ahb_htrans ahb_hwrite ahb_hsize ahb_hburst ahb_hprot ahb_hwdata ahb_hready}]
set ahb_outputs [get_ports {ahb_hrdata ahb_hreadyout ahb_hresp}]
set_input_delay {*}$group -max 1000 $ahb_inputs
set_input_delay {*}$group -min 0 $ahb_inputs
set_output_delay {*}$group -max 1000 $ahb_outputs
set_output_delay {*}$group -min 0 $ahb_outputs

# west edge, test
set_input_delay {*}$tester -max 2000 [get_ports {scan_in scan_en}]
set_input_delay {*}$tester -min 0 [get_ports {scan_in scan_en}]
set_output_delay {*}$tester -max 2000 [get_ports scan_out]
set_output_delay {*}$tester -min 0 [get_ports scan_out]

# the partitions' timing model checks rst_n at its pin, which needs a clocked start to be timed
set_input_delay {*}$tester 0 [get_ports rst_n]
# the synchronizers are bypassed in test mode, so the resets reach the flops directly, within one test_clk period
set_max_delay -ignore_clock_latency $test_period -from [get_ports {rst_n hresetn}]
# the tester moves the resets only while the group clocks are stopped, so they have no hold check
set_false_path -hold -from [get_ports {rst_n hresetn}]
# the partitions take rst_n on a pin of their own, which needs the same bound
set_max_delay -ignore_clock_latency $test_period -to [get_pins {u_part0/rst_n u_part1/rst_n u_part2/rst_n u_part3/rst_n}]
