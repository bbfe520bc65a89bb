create_clock -name clk -period 1176.5 [get_ports clk]
create_clock -name hclk -period 2000 [get_ports hclk]
create_generated_clock -name clk_half -source [get_ports clk] -divide_by 2 [get_pins {u_divider.half_q$_DFF_P_/QN}]

set_case_analysis 0 [get_ports test_mode]

set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock hclk 1000 [get_ports ahb_hsel]
set_output_delay -clock hclk 1000 [get_ports {ahb_hreadyout ahb_hresp}]
set_output_delay -clock clk 500 [get_ports credit_out]
