module write_schedule import vrf_pkg::*; (
  input  logic                                 clk,
  input  logic                                 rst_n,

  input  logic [1:0]                           issue_valid,
  input  logic [1:0][1:0]                      issue_bank,
  output logic [1:0][1:0]                      issue_delay,
  output logic [1:0]                           issue_buffer,

  input  logic [1:0]                           d_remaining,
  input  logic [1:0][1:0]                      d_bank,
  input  logic [WAVES-1:0][127:0]              head_pair,
  input  logic [BANKS-1:0]                     starve_bank,
  output logic [WAVES-1:0]                     head_hold,

  input  logic [INFLIGHT_DEPTH-1:0][1:0]       entry_valid,
  input  logic [INFLIGHT_DEPTH-1:0][1:0][3:0]  entry_wave,
  input  logic [INFLIGHT_DEPTH-1:0][1:0][4:0]  entry_reg,
  input  logic [INFLIGHT_DEPTH-1:0][1:0][31:0] entry_mask,
  input  logic [INFLIGHT_DEPTH-1:0][1:0][1:0]  entry_delay,
  input  logic [INFLIGHT_DEPTH-1:0][1:0]       entry_buffer,

  output logic [BANKS-1:0]                     bank_taken,
  input  logic                                 lr_write,
  input  logic                                 lr_entry,
  input  logic [1:0]                           lr_bank,
  input  logic [6:0]                           lr_row,
  input  logic [31:0]                          lr_mask,

  output logic [BANKS-1:0]                     wr_en,
  output logic [BANKS-1:0][6:0]                wr_row,
  output logic [BANKS-1:0][2:0]                wr_src,
  output logic [BANKS-1:0][31:0]               wr_mask,
  output logic [1:0]                           wb_load,
  output logic [1:0]                           wb_src,
  output logic [1:0]                           res_en
);

  localparam int AGE_RESULT = FMA_LATENCY;
  localparam int AGE_WRITE = FMA_LATENCY + 1;
  localparam int AGE_BUFFER = FMA_LATENCY + 2;

  // results of each bank still unwritten, and cycles until each write-buffer entry is free,
  // both as they will be in the result cycle of the ops now in D
  logic [BANKS-1:0][1:0] pending_q;
  logic [1:0][1:0]       buffer_left_q;

  logic [BANKS-1:0][2:0] arrivals;
  logic [BANKS-1:0][1:0] pending_next;
  logic [1:0]            needs_buffer;
  logic [1:0]            buffer_free;
  logic [1:0][1:0]       buffer_left_next;

  always_comb begin
    arrivals = '0;
    for (int op = 0; op < 2; op++) begin
      if (issue_valid[op]) begin
        arrivals[issue_bank[op]] = arrivals[issue_bank[op]] + 3'd1;
      end
    end

    // oldest first in each bank, and X ahead of Y in one cycle
    issue_delay[0] = pending_q[issue_bank[0]];
    issue_delay[1] = pending_q[issue_bank[1]] + {1'b0, issue_valid[0] && issue_bank[0] == issue_bank[1]};

    for (int bank = 0; bank < BANKS; bank++) begin
      logic [2:0] total;
      total = {1'b0, pending_q[bank]} + arrivals[bank];
      pending_next[bank] = total == 3'd0 ? 2'd0 : 2'(total - 3'd1);
    end

    for (int op = 0; op < 2; op++) begin
      needs_buffer[op] = issue_valid[op] && issue_delay[op] >= 2'd2;
    end
    for (int entry = 0; entry < 2; entry++) begin
      buffer_free[entry] = buffer_left_q[entry] <= 2'd2;
    end

    issue_buffer[0] = !buffer_free[0];
    issue_buffer[1] = needs_buffer[0] ? !issue_buffer[0] : !buffer_free[0];

    for (int entry = 0; entry < 2; entry++) begin
      buffer_left_next[entry] = buffer_left_q[entry] == 2'd0 ? 2'd0 : buffer_left_q[entry] - 2'd1;
      for (int op = 0; op < 2; op++) begin
        if (needs_buffer[op] && issue_buffer[op] == entry[0]) begin
          buffer_left_next[entry] = issue_delay[op];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_q <= '0;
      buffer_left_q <= '0;
    end else begin
      pending_q <= pending_next;
      buffer_left_q <= buffer_left_next;
    end
  end

  // buffer-full hold, counting the ops still in D as if they issue this cycle
  // the excess over the buffer without the head is base_excess; a head adds one result to a bank
  // (raising the excess by step_one) or two (step_two), and is held when the excess would pass 2
  logic [BANKS-1:0][2:0] pending_after_d;
  logic [3:0]            base_excess;
  logic                  base_over;
  logic                  base_at_2;
  logic                  base_at_1;
  logic [BANKS-1:0]      step_one;
  logic [BANKS-1:0]      step_two_1;
  logic [BANKS-1:0]      step_two_2;

  always_comb begin
    base_excess = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      logic [2:0] total;
      total = {1'b0, pending_q[bank]};
      for (int op = 0; op < 2; op++) begin
        if (d_remaining[op] && d_bank[op] == bank[1:0]) begin
          total = total + 3'd1;
        end
      end
      pending_after_d[bank] = total == 3'd0 ? 3'd0 : total - 3'd1;
      if (pending_after_d[bank] > 3'd2) begin
        base_excess = base_excess + {1'b0, pending_after_d[bank]} - 4'd2;
      end
      step_one[bank] = pending_after_d[bank] >= 3'd2;
      step_two_1[bank] = pending_after_d[bank] != 3'd0;
      step_two_2[bank] = pending_after_d[bank] >= 3'd2;
    end
    base_over = base_excess > 4'd2;
    base_at_2 = base_excess >= 4'd2;
    base_at_1 = base_excess >= 4'd1;
  end

  always_comb begin
    for (int head = 0; head < WAVES; head++) begin
      logic [1:0]      op_valid;
      logic [1:0][1:0] dst_bank;
      logic            add_one;
      logic            add_two;
      logic            starving;
      op_valid[0] = head_pair[head][XOP_LSB +: 6] != 6'd0;
      op_valid[1] = head_pair[head][YOP_LSB +: 6] != 6'd0;
      dst_bank[0] = head_pair[head][XDST_LSB +: 2];
      dst_bank[1] = head_pair[head][YDST_LSB +: 2];
      if (op_valid == 2'b11 && dst_bank[0] == dst_bank[1]) begin
        add_one = step_two_1[dst_bank[0]];
        add_two = step_two_2[dst_bank[0]];
      end else begin
        add_one = (op_valid[0] && step_one[dst_bank[0]]) || (op_valid[1] && step_one[dst_bank[1]]);
        add_two = op_valid[0] && step_one[dst_bank[0]] && op_valid[1] && step_one[dst_bank[1]];
      end
      starving = (op_valid[0] && starve_bank[dst_bank[0]]) || (op_valid[1] && starve_bank[dst_bank[1]]);
      head_hold[head] = base_over || (add_one && base_at_2) || (add_two && base_at_1) || starving;
    end
  end

  // bank writes closing two cycles from now
  logic [BANKS-1:0][6:0]  result_row;
  logic [BANKS-1:0][2:0]  result_src;
  logic [BANKS-1:0][31:0] result_mask;

  always_comb begin
    bank_taken = '0;
    result_row = '0;
    result_src = '0;
    result_mask = '0;
    for (int delay = 0; delay < 4; delay++) begin
      for (int slot = 0; slot < 2; slot++) begin
        logic [1:0] bank;
        bank = entry_reg[AGE_WRITE+delay][slot][1:0];
        if (entry_valid[AGE_WRITE+delay][slot] && entry_delay[AGE_WRITE+delay][slot] == delay[1:0]) begin
          bank_taken[bank] = 1'b1;
          result_row[bank] = {entry_wave[AGE_WRITE+delay][slot], entry_reg[AGE_WRITE+delay][slot][4:2]};
          result_mask[bank] = entry_mask[AGE_WRITE+delay][slot];
          if (delay == 0) begin
            result_src[bank] = slot == 0 ? WR_RES_X : WR_RES_Y;
          end else if (delay == 1) begin
            result_src[bank] = slot == 0 ? WR_DLY_X : WR_DLY_Y;
          end else begin
            result_src[bank] = entry_buffer[AGE_WRITE+delay][slot] ? WR_WBUF1 : WR_WBUF0;
          end
        end
      end
    end
  end

  // a load return takes a bank with no result write
  always_comb begin
    wr_en = bank_taken;
    wr_row = result_row;
    wr_src = result_src;
    wr_mask = result_mask;
    if (lr_write) begin
      wr_en[lr_bank] = 1'b1;
      wr_row[lr_bank] = lr_row;
      wr_mask[lr_bank] = lr_mask;
      wr_src[lr_bank] = lr_entry ? WR_LR1 : WR_LR0;
    end
  end

  // result registers and write-buffer loads
  always_comb begin
    wb_load = '0;
    wb_src = '0;
    for (int slot = 0; slot < 2; slot++) begin
      res_en[slot] = entry_valid[AGE_RESULT][slot];
      if (entry_valid[AGE_BUFFER][slot] && entry_delay[AGE_BUFFER][slot] >= 2'd2) begin
        wb_load[entry_buffer[AGE_BUFFER][slot]] = 1'b1;
        wb_src[entry_buffer[AGE_BUFFER][slot]] = slot[0];
      end
    end
  end

  // checks
  logic [BANKS-1:0][2:0] writes_per_bank;

  always_comb begin
    writes_per_bank = '0;
    for (int delay = 0; delay < 4; delay++) begin
      for (int slot = 0; slot < 2; slot++) begin
        if (entry_valid[AGE_WRITE+delay][slot] && entry_delay[AGE_WRITE+delay][slot] == delay[1:0]) begin
          writes_per_bank[entry_reg[AGE_WRITE+delay][slot][1:0]] = writes_per_bank[entry_reg[AGE_WRITE+delay][slot][1:0]] + 3'd1;
        end
      end
    end
  end

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_check
    assert property (@(posedge clk) disable iff (!rst_n) writes_per_bank[bank] <= 3'd1);
    assert property (@(posedge clk) disable iff (!rst_n) {1'b0, pending_q[bank]} + arrivals[bank] <= 3'd4);
  end

  assert property (@(posedge clk) disable iff (!rst_n) !(lr_write && bank_taken[lr_bank]));
  assert property (@(posedge clk) disable iff (!rst_n) !(needs_buffer[0] && !buffer_free[0] && !buffer_free[1]));
  assert property (@(posedge clk) disable iff (!rst_n) !(needs_buffer[1] && (needs_buffer[0] ? !(buffer_free[0] && buffer_free[1]) : !(buffer_free[0] || buffer_free[1]))));

endmodule
