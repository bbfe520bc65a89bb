module test_clocking (
  input  logic test_clk,
  input  logic test_mode,
  input  logic scan_en,
  output logic scan_clk_top,
  output logic scan_clk_p0,
  output logic scan_clk_p1,
  output logic scan_clk_p2,
  output logic scan_clk_p3
);

  logic turn_top_q;
  logic turn_p3_q;
  logic turn_p2_q;
  logic turn_p1_q;
  logic turn_p0_q;

  // shift rotation, restarted at the top group while scan_en is low
  always_ff @(posedge test_clk) begin
    if (!scan_en) begin
      turn_top_q <= 1'b1;
      turn_p3_q <= 1'b0;
      turn_p2_q <= 1'b0;
      turn_p1_q <= 1'b0;
      turn_p0_q <= 1'b0;
    end else begin
      turn_top_q <= turn_p0_q;
      turn_p3_q <= turn_top_q;
      turn_p2_q <= turn_p3_q;
      turn_p1_q <= turn_p2_q;
      turn_p0_q <= turn_p1_q;
    end
  end

  // group gates: closed in func, all open in capture, one at a time in shift
  // their test pins stay low, since these gates are what scan_en steers
  clock_gate u_gate_top (
    .clk     (test_clk),
    .en      (test_mode & (turn_top_q | !scan_en)),
    .test_en (1'b0),
    .gclk    (scan_clk_top)
  );

  clock_gate u_gate_p3 (
    .clk     (test_clk),
    .en      (test_mode & (turn_p3_q | !scan_en)),
    .test_en (1'b0),
    .gclk    (scan_clk_p3)
  );

  clock_gate u_gate_p2 (
    .clk     (test_clk),
    .en      (test_mode & (turn_p2_q | !scan_en)),
    .test_en (1'b0),
    .gclk    (scan_clk_p2)
  );

  clock_gate u_gate_p1 (
    .clk     (test_clk),
    .en      (test_mode & (turn_p1_q | !scan_en)),
    .test_en (1'b0),
    .gclk    (scan_clk_p1)
  );

  clock_gate u_gate_p0 (
    .clk     (test_clk),
    .en      (test_mode & (turn_p0_q | !scan_en)),
    .test_en (1'b0),
    .gclk    (scan_clk_p0)
  );

endmodule
