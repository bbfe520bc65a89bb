module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic sync0_q;
  logic sync1_q;

  // asynchronous clear, so that reset asserts even without a running clock
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      sync0_q <= 1'b0;
      sync1_q <= 1'b0;
    end else begin
      sync0_q <= 1'b1;
      sync1_q <= sync0_q;
    end
  end

  // scan drives the reset straight from the pin
  assign rst_n_out = test_mode ? rst_n_in : sync1_q;

endmodule
