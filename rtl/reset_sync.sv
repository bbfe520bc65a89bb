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

  logic test_mode_n;

  // scan drives the reset straight from the pin; the bypass is built from kit cells because a
  // synthesized mux keeps a consensus term that case analysis on test_mode cannot cut
  INVx1_ASAP7_75t_R u_mode_inv (
    .A (test_mode),
    .Y (test_mode_n)
  );

  AO22x1_ASAP7_75t_R u_bypass (
    .A1 (sync1_q),
    .A2 (test_mode_n),
    .B1 (rst_n_in),
    .B2 (test_mode),
    .Y  (rst_n_out)
  );

endmodule
