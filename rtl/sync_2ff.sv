module sync_2ff (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic sync0_q;
  logic sync1_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sync0_q <= 1'b0;
      sync1_q <= 1'b0;
    end else begin
      sync0_q <= d;
      sync1_q <= sync0_q;
    end
  end

  assign q = sync1_q;

endmodule
