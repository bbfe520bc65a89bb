module seafarer_vrf (test_clk,
    scan_en,
    scan_in,
    scan_out);
 input test_clk;
 input scan_en;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire group_top;
 wire group_p0;
 wire in0;
 wire in1;
 wire p0;
 wire p1;
 wire c0;
 wire c1;
 wire d0;
 wire d1;
 wire spare;

 ICGx1_ASAP7_75t_SL \u_test_clocking.u_gate_top.u_cell  (.CLK(test_clk),
    .ENA(scan_en),
    .GCLK(group_top),
    .SE(scan_en));
 ICGx1_ASAP7_75t_SL \u_test_clocking.u_gate_p0.u_cell  (.CLK(test_clk),
    .ENA(scan_en),
    .GCLK(group_p0),
    .SE(scan_en));
 BUFx2_ASAP7_75t_R input0 (.A(scan_in[0]),
    .Y(in0));
 BUFx2_ASAP7_75t_R input1 (.A(scan_in[1]),
    .Y(in1));
 vrf_part u_part0 (.clk(group_p0),
    .scan_en(scan_en),
    .scan_in({in1,
    in0}),
    .scan_out({p1,
    p0}));
 SDFHx1_ASAP7_75t_L \top_c0  (.CLK(group_top),
    .D(d1),
    .QN(c0),
    .SE(scan_en),
    .SI(p0));
 DLLx1_ASAP7_75t_R scan_lockup_0 (.CLK(group_top),
    .D(c0),
    .Q(scan_out[0]));
 SDFHx1_ASAP7_75t_L \top_d0  (.CLK(group_top),
    .D(c0),
    .QN(d0),
    .SE(scan_en),
    .SI(p1));
 DLLx1_ASAP7_75t_R scan_lockup_1 (.CLK(group_top),
    .D(d0),
    .Q(scan_out[1]));
 SDFHx1_ASAP7_75t_L \top_d1  (.CLK(group_top),
    .D(d0),
    .QN(d1),
    .SE(scan_en),
    .SI(d1));
endmodule
