module fma_pipe
  import seafarer_tb_pkg::*;
(
  input  logic              clk,
  input  logic [1:0]        part,
  input  logic [63:0]       seed,
  input  logic              opnd_xvalid,
  input  logic              opnd_yvalid,
  input  logic [5:0]        opnd_xop,
  input  logic [5:0]        opnd_yop,
  input  logic [LANES-1:0]  opnd_mask,
  input  logic [SLOT_W-1:0] opnd_x0,
  input  logic [SLOT_W-1:0] opnd_x1,
  input  logic [SLOT_W-1:0] opnd_x2,
  input  logic [SLOT_W-1:0] opnd_y0,
  input  logic [SLOT_W-1:0] opnd_y1,
  input  logic [SLOT_W-1:0] opnd_y2,
  output logic [SLOT_W-1:0] res_x,
  output logic [SLOT_W-1:0] res_y
);
  timeunit 1ns;
  timeprecision 1ps;

  localparam int DEPTH = 8;

  logic [63:0] random_state;
  logic [SLOT_W-1:0] pending_x [DEPTH];
  logic [SLOT_W-1:0] pending_y [DEPTH];
  logic pending_x_valid [DEPTH];
  logic pending_y_valid [DEPTH];
  int unsigned cycle;

  function automatic logic [SLOT_W-1:0] garbage();
    logic [SLOT_W-1:0] value;
    for (int word = 0; word < LANES; word++) value[32*word +: 32] = draw(random_state);
    return value;
  endfunction

  function automatic logic [SLOT_W-1:0] compute(input logic [5:0] op, input logic [SLOT_W-1:0] a,
                                                input logic [SLOT_W-1:0] b, input logic [SLOT_W-1:0] c);
    logic [SLOT_W-1:0] value;
    value = garbage();
    for (int lane = 0; lane < LANES; lane++) begin
      if (opnd_mask[lane] === 1'b1) begin
        value[32*lane +: 32] = fma_lane(op, a[32*lane +: 32], b[32*lane +: 32], c[32*lane +: 32],
                                        LANES * int'(part) + lane);
      end
    end
    return value;
  endfunction

  initial begin
    random_state = 64'h0;
    cycle = 0;
    for (int index = 0; index < DEPTH; index++) begin
      pending_x_valid[index] = 1'b0;
      pending_y_valid[index] = 1'b0;
    end
    res_x = '0;
    res_y = '0;
    #(SAMPLE_DELAY);
    random_state = seed ^ {62'd0, part} ^ 64'h9E37_79B9_7F4A_7C15;
    if (random_state == 64'd0) random_state = 64'd1;
  end

  always @(posedge clk) cycle <= cycle + 1;

  // results go out in cycle O+4 so that the partition input register holds them in W = O+5
  always @(negedge clk) begin
    int slot;
    slot = int'(cycle % DEPTH);
    res_x = pending_x_valid[slot] ? pending_x[slot] : garbage();
    res_y = pending_y_valid[slot] ? pending_y[slot] : garbage();
    pending_x_valid[slot] = 1'b0;
    pending_y_valid[slot] = 1'b0;

    #(SAMPLE_DELAY);
    slot = int'((cycle + FMA_LATENCY - 1) % DEPTH);
    if (opnd_xvalid === 1'b1) begin
      pending_x[slot] = compute(opnd_xop, opnd_x0, opnd_x1, opnd_x2);
      pending_x_valid[slot] = 1'b1;
    end
    if (opnd_yvalid === 1'b1) begin
      pending_y[slot] = compute(opnd_yop, opnd_y0, opnd_y1, opnd_y2);
      pending_y_valid[slot] = 1'b1;
    end
  end

endmodule
