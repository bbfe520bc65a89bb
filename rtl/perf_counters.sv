module perf_counters import vrf_pkg::*; (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        count_enable,

  input  logic        pair_event,
  input  logic        split_event,
  input  logic [2:0]  forward_count,
  input  logic        lr_write_event,
  input  logic        hold_event,
  input  logic        idle_event,

  input  logic [2:0]  snap_sel,
  output logic [31:0] snap_value
);

  localparam int COUNTERS = 7;

  // events are registered first to keep the adders off the issue paths
  logic                      enable_q;
  logic                      pair_q;
  logic                      split_q;
  logic [2:0]                forward_q;
  logic                      lr_write_q;
  logic                      hold_q;
  logic                      idle_q;
  logic [COUNTERS-1:0][2:0]  step;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_q <= 1'b0;
      pair_q <= 1'b0;
      split_q <= 1'b0;
      forward_q <= '0;
      lr_write_q <= 1'b0;
      hold_q <= 1'b0;
      idle_q <= 1'b0;
    end else begin
      enable_q <= count_enable;
      pair_q <= pair_event;
      split_q <= split_event;
      forward_q <= forward_count;
      lr_write_q <= lr_write_event;
      hold_q <= hold_event;
      idle_q <= idle_event;
    end
  end

  // counter order follows the register map
  assign step[0] = 3'd1;
  assign step[1] = {2'd0, pair_q};
  assign step[2] = {2'd0, split_q};
  assign step[3] = forward_q;
  assign step[4] = {2'd0, lr_write_q};
  assign step[5] = {2'd0, hold_q};
  assign step[6] = {2'd0, idle_q};

  logic [COUNTERS-1:0][31:0] count_q;
  logic [COUNTERS-1:0][31:0] count_next;

  // carry-select by bytes: each upper byte is incremented on its own, and the carry into it is the carry
  // out of the low byte gated by the all-ones bytes between, so no carry ripples through the word
  always_comb begin
    for (int index = 0; index < COUNTERS; index++) begin
      logic [8:0] low_sum;
      logic       carry;
      low_sum = {1'b0, count_q[index][7:0]} + {6'd0, step[index]};
      count_next[index][7:0] = low_sum[7:0];
      carry = low_sum[8];
      for (int byte_index = 1; byte_index < 4; byte_index++) begin
        logic [7:0] value;
        value = count_q[index][8*byte_index +: 8];
        count_next[index][8*byte_index +: 8] = carry ? value + 8'd1 : value;
        carry = carry & (value == 8'hff);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_q <= '0;
    end else if (enable_q) begin
      count_q <= count_next;
    end
  end

  always_comb begin
    snap_value = '0;
    for (int index = 0; index < COUNTERS; index++) begin
      if (snap_sel == index[2:0]) begin
        snap_value = count_q[index];
      end
    end
  end

endmodule
