module credit_return import vrf_pkg::*; (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_mode,
  input  logic       start,

  input  logic       pair_return,
  input  logic [3:0] pair_return_wave,
  input  logic       lr_return,

  output logic       credit_pair_valid,
  output logic [3:0] credit_pair_wave,
  output logic       credit_lr
);

  localparam logic [3:0] PAIR_CREDITS = 4'd8;
  localparam logic [1:0] LR_CREDITS = 2'd2;

  // owed credits per wave, starting with the grants after reset; due_q mirrors owed_q != 0
  logic                  started_q;
  logic [WAVES-1:0][3:0] owed_q;
  logic [WAVES-1:0]      due_q;
  logic [1:0]            lr_owed_q;
  logic [WAVES-1:0]      after_q;

  // lowest set bit, in groups of four
  function automatic logic [WAVES-1:0] lowest(logic [WAVES-1:0] bits);
    logic [WAVES/4-1:0] group_any;
    logic [WAVES-1:0]   result;
    for (int group = 0; group < WAVES / 4; group++) begin
      group_any[group] = bits[4*group +: 4] != 4'd0;
    end
    for (int index = 0; index < WAVES; index++) begin
      logic earlier;
      earlier = 1'b0;
      for (int lower = 4 * (index / 4); lower < index; lower++) begin
        earlier = earlier | bits[lower];
      end
      for (int group = 0; group < index / 4; group++) begin
        earlier = earlier | group_any[group];
      end
      result[index] = bits[index] && !earlier;
    end
    return result;
  endfunction

  // round robin: waves after the last one served come first
  logic [WAVES-1:0] returned;
  logic [WAVES-1:0] due_after;
  logic [WAVES-1:0] pick;
  logic [3:0]       pick_wave;

  always_comb begin
    for (int wave = 0; wave < WAVES; wave++) begin
      returned[wave] = pair_return && pair_return_wave == wave[3:0];
    end
    due_after = due_q & after_q;
    pick = due_after != '0 ? lowest(due_after) : lowest(due_q);
    pick_wave = '0;
    for (int wave = 0; wave < WAVES; wave++) begin
      pick_wave = pick_wave | ({4{pick[wave]}} & wave[3:0]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      started_q <= 1'b0;
      owed_q <= '0;
      due_q <= '0;
      lr_owed_q <= '0;
      after_q <= '0;
      credit_pair_valid <= 1'b0;
      credit_pair_wave <= '0;
      credit_lr <= 1'b0;
    end else if (start && !started_q) begin
      started_q <= 1'b1;
      owed_q <= {WAVES{PAIR_CREDITS}};
      due_q <= '1;
      lr_owed_q <= LR_CREDITS;
    end else begin
      for (int wave = 0; wave < WAVES; wave++) begin
        if (returned[wave] && !pick[wave]) begin
          owed_q[wave] <= owed_q[wave] + 4'd1;
        end else if (pick[wave] && !returned[wave]) begin
          owed_q[wave] <= owed_q[wave] - 4'd1;
        end
        due_q[wave] <= returned[wave] || owed_q[wave][3:1] != 3'd0 || (due_q[wave] && !pick[wave]);
      end
      lr_owed_q <= lr_owed_q + {1'b0, lr_return} - {1'b0, lr_owed_q != 2'd0};
      credit_pair_valid <= due_q != '0;
      credit_pair_wave <= pick_wave;
      credit_lr <= lr_owed_q != 2'd0;
      if (due_q != '0) begin
        for (int wave = 0; wave < WAVES; wave++) begin
          after_q[wave] <= (pick & (((WAVES)'(1) << wave) - (WAVES)'(1))) != '0;
        end
      end
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n || test_mode) !(pair_return && !started_q));
  for (genvar wave = 0; wave < WAVES; wave++) begin : g_check
    assert property (@(posedge clk) disable iff (!rst_n || test_mode) due_q[wave] == (owed_q[wave] != 4'd0));
  end

endmodule
