module perf_counters import vrf_pkg::*; (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        count_enable,

  input  logic        pair_event,
  input  logic        split_event,
  input  logic [5:0]  forward_slots,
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
  logic [5:0]                forward_q;
  logic                      lr_write_q;
  logic                      hold_q;
  logic                      idle_q;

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
      forward_q <= forward_slots;
      lr_write_q <= lr_write_event;
      hold_q <= hold_event;
      idle_q <= idle_event;
    end
  end

  // the steps in register-map order, registered once more so that the forward count has a cycle of its own
  logic [COUNTERS-1:0][2:0] step_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_q <= '0;
    end else begin
      step_q[0] <= {2'd0, enable_q};
      step_q[1] <= {2'd0, enable_q && pair_q};
      step_q[2] <= {2'd0, enable_q && split_q};
      step_q[3] <= enable_q ? 3'(forward_q[0]) + 3'(forward_q[1]) + 3'(forward_q[2]) + 3'(forward_q[3]) + 3'(forward_q[4]) + 3'(forward_q[5]) : 3'd0;
      step_q[4] <= {2'd0, enable_q && lr_write_q};
      step_q[5] <= {2'd0, enable_q && hold_q};
      step_q[6] <= {2'd0, enable_q && idle_q};
    end
  end

  // each counter is kept in registered parts that all step in the same cycle, so a read needs no
  // arithmetic: the three low bits add the step, and their carry moves the rest of the low half, or the
  // high half as well when a flag kept with the low half says its upper bits are all ones
  logic [COUNTERS-1:0][15:0] low_q;
  logic [COUNTERS-1:0][15:0] high_q;
  logic [COUNTERS-1:0]       low_full_q;

  // the counters clear from a registered copy of the reset, one per counter, which keeps the wide reset
  // net off their adders
  logic [COUNTERS-1:0] clear_q;

  always_ff @(posedge clk) begin
    clear_q <= {COUNTERS{!rst_n}};
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < COUNTERS; index++) begin
      if (clear_q[index]) begin
        low_q[index] <= '0;
        high_q[index] <= '0;
        low_full_q[index] <= 1'b0;
      end else begin
        logic [3:0]  bottom;
        logic [12:0] upper;
        bottom = {1'b0, low_q[index][2:0]} + {1'b0, step_q[index]};
        upper = bottom[3] ? low_q[index][15:3] + 13'd1 : low_q[index][15:3];
        low_q[index] <= {upper, bottom[2:0]};
        low_full_q[index] <= upper == '1;
        if (bottom[3] && low_full_q[index]) begin
          high_q[index] <= high_q[index] + 16'd1;
        end
      end
    end
  end

  always_comb begin
    snap_value = '0;
    for (int index = 0; index < COUNTERS; index++) begin
      snap_value = snap_value | ({32{snap_sel == index[2:0]}} & {high_q[index], low_q[index]});
    end
  end

endmodule
