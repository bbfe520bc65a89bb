module vrf_part (clk,
    scan_en,
    scan_in,
    scan_out);
 input clk;
 input scan_en;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire a0;
 wire a1;
 wire b0;
 wire b1;

 SDFHx1_ASAP7_75t_L \flop_a0  (.CLK(clk),
    .D(b1),
    .QN(a0),
    .SE(scan_en),
    .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_L \flop_a1  (.CLK(clk),
    .D(a0),
    .QN(a1),
    .SE(scan_en),
    .SI(a0));
 DLLx1_ASAP7_75t_R scan_lockup_0 (.CLK(clk),
    .D(a1),
    .Q(scan_out[0]));
 SDFHx1_ASAP7_75t_L \flop_b0  (.CLK(clk),
    .D(a1),
    .QN(b0),
    .SE(scan_en),
    .SI(scan_in[1]));
 SDFHx1_ASAP7_75t_L \flop_b1  (.CLK(clk),
    .D(b0),
    .QN(b1),
    .SE(scan_en),
    .SI(b0));
 DLLx1_ASAP7_75t_R scan_lockup_1 (.CLK(clk),
    .D(b1),
    .Q(scan_out[1]));
endmodule
