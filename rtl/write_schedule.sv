module write_schedule import vrf_pkg::*; (
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 test_mode,

  input  logic [1:0]                           issue_valid,
  input  logic [1:0][1:0]                      issue_bank,
  output logic [1:0][1:0]                      issue_delay,
  output logic [1:0]                           issue_buffer,

  input  logic [1:0][BANKS-1:0]                d_remaining,
  input  logic [WAVES-1:0][127:0]              head_pair,
  input  logic [BANKS-1:0]                     starve_bank,
  output logic [WAVES-1:0]                     head_hold,

  input  logic [INFLIGHT_DEPTH-1:0][1:0]       entry_valid,
  input  logic [INFLIGHT_DEPTH-1:0][3:0]       entry_wave,
  input  logic [INFLIGHT_DEPTH-1:0][1:0][4:0]  entry_reg,
  input  logic [INFLIGHT_DEPTH-1:0][31:0]      entry_mask,
  input  logic [INFLIGHT_DEPTH-1:0][1:0][1:0]  entry_delay,
  input  logic [INFLIGHT_DEPTH-1:0][1:0]       entry_buffer,

  output logic [BANKS-1:0]                     bank_taken_next,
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

  // the counts for each combination of issuing ops are ready before the issue is known
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      logic [3:0][1:0] choice;
      for (int issued = 0; issued < 4; issued++) begin
        logic [2:0] total;
        total = {1'b0, pending_q[bank]} + {2'd0, issued[0] && issue_bank[0] == bank[1:0]}
              + {2'd0, issued[1] && issue_bank[1] == bank[1:0]};
        choice[issued] = total == 3'd0 ? 2'd0 : 2'(total - 3'd1);
      end
      pending_next[bank] = choice[issue_valid];
      arrivals[bank] = {2'd0, issue_valid[0] && issue_bank[0] == bank[1:0]} + {2'd0, issue_valid[1] && issue_bank[1] == bank[1:0]};
    end

    // oldest first in each bank, and X ahead of Y in one cycle
    issue_delay[0] = pending_q[issue_bank[0]];
    issue_delay[1] = pending_q[issue_bank[1]] + {1'b0, issue_valid[0] && issue_bank[0] == issue_bank[1]};

    for (int op = 0; op < 2; op++) begin
      needs_buffer[op] = issue_valid[op] && issue_delay[op] >= 2'd2;
    end
    for (int entry = 0; entry < 2; entry++) begin
      buffer_free[entry] = buffer_left_q[entry] <= 2'd2;
    end

    issue_buffer[0] = !buffer_free[0];
    issue_buffer[1] = needs_buffer[0] ? !issue_buffer[0] : !buffer_free[0];

    for (int entry = 0; entry < 2; entry++) begin
      logic [1:0] taken_by;
      for (int op = 0; op < 2; op++) begin
        taken_by[op] = needs_buffer[op] && issue_buffer[op] == entry[0];
      end
      if (taken_by[1]) begin
        buffer_left_next[entry] = issue_delay[1];
      end else if (taken_by[0]) begin
        buffer_left_next[entry] = issue_delay[0];
      end else begin
        buffer_left_next[entry] = buffer_left_q[entry] == 2'd0 ? 2'd0 : buffer_left_q[entry] - 2'd1;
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

  // buffer-full hold, counting the ops still in D as if they issue this cycle. With R the results of a
  // bank still unwritten after those ops, the buffer holds the sum of max(0, R - 2) before the head, a head
  // result raises its bank's share by one when R >= 2, and a second one by one more when R >= 1; the head
  // is held when the sum would pass 2. The bank terms are combined before they fan out to the heads.
  logic [BANKS-1:0] at_least_1;
  logic [BANKS-1:0] at_least_2;
  logic [BANKS-1:0] at_least_3;
  logic [BANKS-1:0] at_least_4;
  logic             base_over;
  logic             base_at_2;
  logic             base_at_1;
  logic             two_banks;
  logic             three_banks;
  logic [BANKS-1:0] one_result;
  logic [BANKS-1:0] second_result;
  logic [BANKS-1:0] two_results;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      logic one;
      logic two;
      logic [1:0] pending;
      one = d_remaining[0][bank] || d_remaining[1][bank];
      two = d_remaining[0][bank] && d_remaining[1][bank];
      pending = pending_q[bank];
      at_least_1[bank] = pending >= 2'd2 || (pending != 2'd0 && one) || two;
      at_least_2[bank] = pending == 2'd3 || (pending >= 2'd2 && one) || (pending != 2'd0 && two);
      at_least_3[bank] = (pending == 2'd3 && one) || (pending >= 2'd2 && two);
      at_least_4[bank] = pending == 2'd3 && two;
    end
    // of the banks with R >= 3, at least two, and at least three
    two_banks = (at_least_3[0] && at_least_3[1]) || (at_least_3[0] && at_least_3[2]) || (at_least_3[0] && at_least_3[3])
             || (at_least_3[1] && at_least_3[2]) || (at_least_3[1] && at_least_3[3]) || (at_least_3[2] && at_least_3[3]);
    three_banks = (at_least_3[0] && at_least_3[1] && at_least_3[2]) || (at_least_3[0] && at_least_3[1] && at_least_3[3])
               || (at_least_3[0] && at_least_3[2] && at_least_3[3]) || (at_least_3[1] && at_least_3[2] && at_least_3[3]);
    base_at_1 = at_least_3 != '0;
    base_at_2 = at_least_4 != '0 || two_banks;
    base_over = (at_least_4 != '0 && two_banks) || three_banks;

    // one result to the bank fills the buffer, a second result would, or two results to the bank do
    for (int bank = 0; bank < BANKS; bank++) begin
      one_result[bank] = base_over || (at_least_2[bank] && base_at_2);
      second_result[bank] = at_least_2[bank] && base_at_1;
      two_results[bank] = base_over || (at_least_1[bank] && base_at_2) || (at_least_2[bank] && base_at_1);
    end
  end

  always_comb begin
    for (int head = 0; head < WAVES; head++) begin
      logic [1:0]            op_valid;
      logic [1:0][BANKS-1:0] dst_hot;
      logic                  same;
      logic                  full;
      logic                  starving;
      op_valid[0] = head_pair[head][XOP_LSB +: 6] != 6'd0;
      op_valid[1] = head_pair[head][YOP_LSB +: 6] != 6'd0;
      for (int bank = 0; bank < BANKS; bank++) begin
        dst_hot[0][bank] = op_valid[0] && head_pair[head][XDST_LSB +: 2] == bank[1:0];
        dst_hot[1][bank] = op_valid[1] && head_pair[head][YDST_LSB +: 2] == bank[1:0];
      end
      same = op_valid == 2'b11 && head_pair[head][XDST_LSB +: 2] == head_pair[head][YDST_LSB +: 2];
      if (same) begin
        full = (dst_hot[0] & two_results) != '0;
      end else begin
        full = ((dst_hot[0] | dst_hot[1]) & one_result) != '0
            || ((dst_hot[0] & second_result) != '0 && (dst_hot[1] & second_result) != '0);
      end
      starving = ((dst_hot[0] | dst_hot[1]) & starve_bank) != '0;
      head_hold[head] = full || starving;
    end
  end

  // bank writes closing two cycles from now; the banks they take are also known a cycle earlier, so that
  // a load return's write starts from registers
  logic [BANKS-1:0]       bank_taken;
  logic [BANKS-1:0]       result_taken;
  logic [BANKS-1:0][6:0]  result_row;
  logic [BANKS-1:0][2:0]  result_src;
  logic [BANKS-1:0][31:0] result_mask;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      bank_taken_next[bank] = 1'b0;
      result_taken[bank] = 1'b0;
      result_row[bank] = '0;
      result_src[bank] = '0;
      result_mask[bank] = '0;
      for (int delay = 0; delay < 4; delay++) begin
        for (int slot = 0; slot < 2; slot++) begin
          logic       soon;
          logic       here;
          logic [2:0] source;
          soon = entry_valid[AGE_WRITE+delay-1][slot] && entry_delay[AGE_WRITE+delay-1][slot] == delay[1:0]
              && entry_reg[AGE_WRITE+delay-1][slot][1:0] == bank[1:0];
          here = entry_valid[AGE_WRITE+delay][slot] && entry_delay[AGE_WRITE+delay][slot] == delay[1:0]
              && entry_reg[AGE_WRITE+delay][slot][1:0] == bank[1:0];
          if (delay == 0) begin
            source = slot == 0 ? WR_RES_X : WR_RES_Y;
          end else if (delay == 1) begin
            source = slot == 0 ? WR_DLY_X : WR_DLY_Y;
          end else begin
            source = entry_buffer[AGE_WRITE+delay][slot] ? WR_WBUF1 : WR_WBUF0;
          end
          bank_taken_next[bank] = bank_taken_next[bank] | soon;
          result_taken[bank] = result_taken[bank] | here;
          result_row[bank] = result_row[bank] | ({7{here}} & {entry_wave[AGE_WRITE+delay], entry_reg[AGE_WRITE+delay][slot][4:2]});
          result_mask[bank] = result_mask[bank] | ({32{here}} & entry_mask[AGE_WRITE+delay]);
          result_src[bank] = result_src[bank] | ({3{here}} & source);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_taken <= '0;
    end else begin
      bank_taken <= bank_taken_next;
    end
  end

  // a load return takes a bank with no result write
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      logic here;
      here = lr_write && lr_bank == bank[1:0];
      wr_en[bank] = bank_taken[bank] || here;
      wr_row[bank] = here ? lr_row : result_row[bank];
      wr_mask[bank] = here ? lr_mask : result_mask[bank];
      wr_src[bank] = here ? (lr_entry ? WR_LR1 : WR_LR0) : result_src[bank];
    end
  end

  // result registers and write-buffer loads
  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      res_en[slot] = entry_valid[AGE_RESULT][slot];
    end
    for (int entry = 0; entry < 2; entry++) begin
      logic [1:0] moving;
      for (int slot = 0; slot < 2; slot++) begin
        moving[slot] = entry_valid[AGE_BUFFER][slot] && entry_delay[AGE_BUFFER][slot] >= 2'd2
                    && entry_buffer[AGE_BUFFER][slot] == entry[0];
      end
      wb_load[entry] = moving != 2'd0;
      wb_src[entry] = moving[1];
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
    assert property (@(posedge clk) disable iff (!rst_n || test_mode) writes_per_bank[bank] <= 3'd1);
    assert property (@(posedge clk) disable iff (!rst_n || test_mode) {1'b0, pending_q[bank]} + arrivals[bank] <= 3'd4);
  end

  assert property (@(posedge clk) disable iff (!rst_n || test_mode) bank_taken == result_taken);
  assert property (@(posedge clk) disable iff (!rst_n || test_mode) !(lr_write && bank_taken[lr_bank]));
  assert property (@(posedge clk) disable iff (!rst_n || test_mode) !(needs_buffer[0] && !buffer_free[0] && !buffer_free[1]));
  assert property (@(posedge clk) disable iff (!rst_n || test_mode) !(needs_buffer[1] && (needs_buffer[0] ? !(buffer_free[0] && buffer_free[1]) : !(buffer_free[0] || buffer_free[1]))));

endmodule
