create_clock -name test_clk -period 5000 -waveform {0 2500} [get_ports test_clk]
create_generated_clock -name scan_clk_top -source [get_ports test_clk] -edges {1 2 5} [get_pins u_test_clocking.u_gate_top.u_cell/GCLK]
create_generated_clock -name scan_clk_p0 -source [get_ports test_clk] -edges {3 4 7} [get_pins u_test_clocking.u_gate_p0.u_cell/GCLK]
