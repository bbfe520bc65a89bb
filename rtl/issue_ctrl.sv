module issue_ctrl import vrf_pkg::*; (
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 test_mode,
  input  logic                                 scan_en,
  input  logic [2:0]                           mode,
  input  logic                                 start,

  input  logic                                 select,
  input  logic [WAVES-1:0]                     grant,
  input  logic [127:0]                         select_word,
  input  logic                                 select_legal,
  input  logic [1:0]                           select_ops,
  input  logic [1:0]                           select_forwards,
  output logic [1:0]                           d_forwards,
  input  logic [5:0]                           first_forward,
  input  logic [5:0][1:0]                      first_forward_sel,
  input  logic [WAVES-1:0][127:0]              head_pair,
  output logic [WAVES-1:0]                     head_hold,
  output logic                                 d_valid,
  output logic                                 d_free,
  output logic                                 d_cancel,
  output logic [3:0]                           d_wave,
  output logic [WAVES-1:0]                     d_holds,
  output logic [31:0]                          d_exec,
  output logic [1:0]                           d_ops,
  output logic [7:0][4:0]                      d_regs,

  input  logic [5:0]                           next_ready,
  input  logic [5:0]                           next_forward,
  input  logic [5:0][1:0]                      next_forward_sel,
  output logic [1:0]                           issue_valid,
  output logic [1:0][1:0]                      issue_delay,
  output logic [1:0]                           issue_buffer,
  output logic                                 issue_own,
  output logic                                 pair_done,

  input  logic [INFLIGHT_DEPTH-1:0][1:0]       entry_valid,
  input  logic [INFLIGHT_DEPTH-1:0][3:0]       entry_wave,
  input  logic [INFLIGHT_DEPTH-1:0][1:0][4:0]  entry_reg,
  input  logic [INFLIGHT_DEPTH-1:0][31:0]      entry_mask,
  input  logic [INFLIGHT_DEPTH-1:0][1:0][1:0]  entry_delay,
  input  logic [INFLIGHT_DEPTH-1:0][1:0]       entry_buffer,

  input  logic                                 lr_valid,
  input  logic [3:0]                           lr_wave,
  input  logic [4:0]                           lr_reg,
  input  logic [31:0]                          lr_mask,
  output logic [1:0][WAVES-1:0]                lr_pending_wave,
  output logic [1:0][4:0]                      lr_pending_reg,
  output logic [1:0]                           lr_pending_written,

  output logic [BANKS-1:0]                     rd_en,
  output logic [BANKS-1:0][6:0]                rd_row,
  output logic [5:0][3:0]                      xb_sel,
  output logic [5:0]                           xb_load,
  output logic [31:0]                          xb_scalar,
  output logic                                 op_xvalid,
  output logic                                 op_yvalid,
  output logic [5:0]                           op_xop,
  output logic [5:0]                           op_yop,
  output logic [3:0]                           op_wave,
  output logic [31:0]                          op_mask,
  output logic [BANKS-1:0]                     wr_en,
  output logic [BANKS-1:0][6:0]                wr_row,
  output logic [BANKS-1:0][2:0]                wr_src,
  output logic [BANKS-1:0][31:0]               wr_mask,
  output logic [1:0]                           wb_load,
  output logic [1:0]                           wb_src,
  output logic [1:0]                           res_en,
  output logic [1:0]                           lr_load,

  output logic                                 credit_pair_valid,
  output logic [3:0]                           credit_pair_wave,
  output logic                                 credit_lr,

  output logic                                 pair_event,
  output logic                                 split_event,
  output logic [5:0]                           forward_slots,
  output logic                                 lr_write_event
);

  // the pair comes from the select with each source in six bits (bit 5 set for a scalar or none, bit 0
  // then set for a scalar)
  localparam int CODE_W = 6;

  // stage D registers; the readiness of the next crossbar cycle is judged a cycle ahead, and the first
  // cycle of a pair is the one that the select judged
  logic             d_valid_q;
  logic             d_free_q;
  logic             d_trial_q;
  logic             d_load;
  logic [3:0]       d_wave_q;
  logic [127:0]     d_pair_q;
  logic [1:0]       left_q;
  logic [1:0]       step_q;
  logic             first_q;
  logic             split_all_q;
  logic [5:0]       ready_q;
  logic [5:0]       forward_q;
  logic [5:0][1:0]  forward_sel_q;

  assign d_valid = d_valid_q;
  assign d_wave = d_wave_q;
  assign d_exec = d_pair_q[EXEC_LSB +: 32];

  // sources of the pair in D, decoded in its first cycle and kept for the cycles after
  logic [1:0]      op_valid;
  logic [5:0]      vector;
  logic [5:0]      scalar;
  logic [5:0][4:0] vreg;
  logic [5:0][1:0] bank;
  logic [5:0][1:0] group;
  logic [1:0][1:0] last_group;
  logic [5:0][5:0] clash;
  logic [5:0]      vector_q;
  logic [5:0]      scalar_q;
  logic [5:0][1:0] group_q;
  logic [1:0][1:0] last_group_q;

  // ops still to issue
  assign d_ops = op_valid & left_q;

  always_comb begin
    op_valid[0] = d_pair_q[XOP_LSB +: 6] != 6'd0;
    op_valid[1] = d_pair_q[YOP_LSB +: 6] != 6'd0;
    for (int src = 0; src < 6; src++) begin
      logic [CODE_W-1:0] code;
      code = d_pair_q[XSRC_LSB + CODE_W*src +: CODE_W];
      vector[src] = op_valid[src / 3] && !code[5];
      scalar[src] = op_valid[src / 3] && code[5] && code[0];
      vreg[src] = code[4:0];
      bank[src] = code[1:0];
    end
  end

  // read groups: the n-th distinct register of a bank within one op is read in the op's n-th crossbar cycle
  always_comb begin
    for (int op = 0; op < 2; op++) begin
      int base;
      logic [1:0] second_same;
      base = 3 * op;
      group[base] = 2'd0;
      group[base+1] = {1'b0, vector[base] && bank[base+1] == bank[base] && vreg[base+1] != vreg[base]};
      second_same[0] = vector[base] && bank[base+2] == bank[base] && vreg[base+2] != vreg[base];
      second_same[1] = vector[base+1] && bank[base+2] == bank[base+1] && vreg[base+2] != vreg[base+1]
                    && !(vector[base] && vreg[base+1] == vreg[base]);
      if (vector[base] && vreg[base+2] == vreg[base]) begin
        group[base+2] = 2'd0;
      end else if (vector[base+1] && vreg[base+2] == vreg[base+1]) begin
        group[base+2] = group[base+1];
      end else begin
        group[base+2] = {second_same[0] && second_same[1], second_same[0] != second_same[1]};
      end
      // the third source is the only one that can need a third cycle
      if (vector[base+2] && group[base+2] == 2'd2) begin
        last_group[op] = 2'd2;
      end else if ((vector[base+1] && group[base+1] == 2'd1) || (vector[base+2] && group[base+2] == 2'd1)) begin
        last_group[op] = 2'd1;
      end else begin
        last_group[op] = 2'd0;
      end
    end
    for (int first = 0; first < 6; first++) begin
      for (int second = 0; second < 6; second++) begin
        clash[first][second] = first < second && vector[first] && vector[second]
                            && bank[first] == bank[second] && vreg[first] != vreg[second];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (first_q) begin
      vector_q <= vector;
      scalar_q <= scalar;
      group_q <= group;
      last_group_q <= last_group;
    end
  end

  // forwards of this crossbar cycle: found now in the pair's first cycle, judged a cycle ahead after it
  logic [5:0]      forward;
  logic [5:0][1:0] forward_sel;

  assign forward = first_q ? first_forward : forward_q;
  assign forward_sel = first_q ? first_forward_sel : forward_sel_q;

  // the crossbar cycle of this cycle. In the pair's first cycle only the sources that read a bank count
  // toward legality, and the select has already judged every source ready; after a split each op reads
  // over its read groups, and its forwarded sources load in their own group's cycle
  logic       whole;
  logic [1:0] finish;
  logic [5:0] active_vector;
  logic [5:0] active_scalar;
  logic       stall;
  logic       issue;

  always_comb begin
    logic [5:0][5:0] clash_now;
    logic [1:0]      finish_first;
    logic [1:0]      finish_later;
    logic [5:0]      active_first;
    logic [5:0]      active_later;
    logic            later_y;
    for (int first = 0; first < 6; first++) begin
      for (int second = 0; second < 6; second++) begin
        clash_now[first][second] = clash[first][second] && !forward[first] && !forward[second];
      end
    end
    whole = !(left_q == 2'b11 && split_all_q) && clash_now == '0;

    finish_first[0] = left_q[0] && (whole || last_group[0] == 2'd0);
    finish_first[1] = left_q[1] && (whole || (!left_q[0] && last_group[1] == 2'd0));
    later_y = !left_q[0];
    finish_later[0] = left_q[0] && step_q == last_group_q[0];
    finish_later[1] = left_q[1] && later_y && step_q == last_group_q[1];
    for (int src = 0; src < 6; src++) begin
      logic in_turn;
      in_turn = src < 3 ? left_q[0] : !left_q[0];
      active_first[src] = vector[src] && (whole || (in_turn && group[src] == 2'd0));
      active_later[src] = vector_q[src] && (src < 3 ? !later_y : later_y) && group_q[src] == step_q;
    end

    finish = first_q ? finish_first : finish_later;
    active_vector = first_q ? active_first : active_later;
    for (int src = 0; src < 6; src++) begin
      active_scalar[src] = finish[src / 3] && (first_q ? scalar[src] : scalar_q[src]);
    end
    stall = !first_q && (active_later & ~ready_q) != 6'd0;
    issue = d_valid_q && left_q != 2'd0 && !stall;
    pair_done = d_valid_q && !stall && (left_q & ~finish) == 2'd0;
  end

  // whether a pair that stays in D finishes in its next crossbar cycle, judged with the readiness made a
  // cycle ahead, so that the select may go ahead in that cycle
  logic will_finish;

  always_comb begin
    logic [1:0]      left_next;
    logic [1:0]      step_next;
    logic [5:0]      vector_next;
    logic [5:0][1:0] group_next;
    logic [1:0][1:0] last_next;
    logic [5:0]      active_next;
    logic            done_next;
    left_next = issue ? left_q & ~finish : left_q;
    step_next = issue ? (finish != 2'd0 ? 2'd0 : step_q + 2'd1) : step_q;
    vector_next = first_q ? vector : vector_q;
    group_next = first_q ? group : group_q;
    last_next = first_q ? last_group : last_group_q;
    for (int src = 0; src < 6; src++) begin
      active_next[src] = vector_next[src] && (src < 3 ? left_next[0] : !left_next[0]) && group_next[src] == step_next;
    end
    if (left_next == 2'b01) begin
      done_next = step_next == last_next[0];
    end else if (left_next == 2'b10) begin
      done_next = step_next == last_next[1];
    end else begin
      done_next = 1'b0;
    end
    will_finish = d_valid_q && done_next && (active_next & ~next_ready) == 6'd0;
  end

  // next pair into D; the select goes ahead only when D is sure to be free in the next cycle: after a new
  // pair when it is legal with every source read from its bank, and after a pair already in D when its
  // next crossbar cycle is its last and finds its sources ready. A new pair that may be legal through a
  // forward is tried: the select goes ahead, and its grant is not taken if the pair does not finish in its
  // first crossbar cycle.
  logic [3:0] grant_wave;

  always_comb begin
    grant_wave = '0;
    for (int wave = 0; wave < WAVES; wave++) begin
      grant_wave = grant_wave | ({4{grant[wave]}} & wave[3:0]);
    end
  end

  assign d_free = d_free_q || d_trial_q;
  assign d_cancel = d_trial_q && !pair_done;
  assign d_load = d_free_q || (d_trial_q && pair_done);

  // D loads whenever it is free, and takes an empty slot when nothing was selected
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d_valid_q <= 1'b0;
      d_free_q <= 1'b1;
      d_trial_q <= 1'b0;
      left_q <= '0;
      step_q <= '0;
      first_q <= 1'b0;
    end else begin
      d_valid_q <= select || (d_valid_q && !pair_done);
      if (select) begin
        d_free_q <= select_legal && !(mode[MODE_SPLIT_ALL] && select_ops == 2'b11);
        d_trial_q <= !select_legal && select_forwards != 2'd0 && !(mode[MODE_SPLIT_ALL] && select_ops == 2'b11);
      end else begin
        d_free_q <= !d_valid_q || pair_done || will_finish;
        d_trial_q <= 1'b0;
      end
      if (d_load) begin
        left_q <= select_ops;
        step_q <= '0;
        first_q <= 1'b1;
      end else if (issue) begin
        left_q <= left_q & ~finish;
        step_q <= finish != 2'd0 ? 2'd0 : step_q + 2'd1;
        first_q <= 1'b0;
      end
    end
  end

  // the pair registers load only then, so they are clock-gated on it
  logic d_clk;

  clock_gate u_d_gate (
    .clk     (clk),
    .en      (d_load),
    .test_en (scan_en),
    .gclk    (d_clk)
  );

  logic [1:0][BANKS-1:0] d_bank_hot_q;
  logic [1:0]            d_forwards_q;
  logic [7:0][4:0]       d_regs_q;
  logic [WAVES-1:0]      d_hot_q;

  // a second copy of the pair's register numbers serves the lookups in the in-flight list, so that the
  // decode here does not carry their load
  assign d_regs = d_regs_q;

  assign d_forwards = d_forwards_q;

  assign d_holds = {WAVES{d_valid_q}} & d_hot_q;

  always_ff @(posedge d_clk) begin
    d_hot_q <= grant;
    d_forwards_q <= select_forwards;
    for (int src = 0; src < 6; src++) begin
      d_regs_q[src] <= select_word[XSRC_LSB + CODE_W*src +: 5] & {5{!select_word[XSRC_LSB + CODE_W*src + 5]}};
    end
    d_regs_q[6] <= select_word[XDST_LSB +: 5];
    d_regs_q[7] <= select_word[YDST_LSB +: 5];
    d_wave_q <= grant_wave;
    d_pair_q <= select_word;
    split_all_q <= mode[MODE_SPLIT_ALL];
    for (int target = 0; target < BANKS; target++) begin
      d_bank_hot_q[0][target] <= select_word[XDST_LSB +: 2] == target[1:0];
      d_bank_hot_q[1][target] <= select_word[YDST_LSB +: 2] == target[1:0];
    end
  end

  always_ff @(posedge clk) begin
    ready_q <= next_ready;
    forward_q <= next_forward;
    forward_sel_q <= next_forward_sel;
  end


  // crossbar cycle; rows and selects of slots that do not load are free
  always_comb begin
    for (int src = 0; src < 6; src++) begin
      xb_load[src] = issue && (active_vector[src] || active_scalar[src]);
      if (first_q ? scalar[src] : scalar_q[src]) begin
        xb_sel[src] = XB_SCALAR;
      end else if (forward[src]) begin
        xb_sel[src] = {2'b01, forward_sel[src]};
      end else begin
        xb_sel[src] = {2'b00, bank[src]};
      end
    end
    for (int target = 0; target < BANKS; target++) begin
      logic [5:0] here;
      for (int src = 0; src < 6; src++) begin
        here[src] = active_vector[src] && !forward[src] && bank[src] == target[1:0];
      end
      rd_en[target] = issue && here != 6'd0;
      rd_row[target] = '0;
      for (int src = 0; src < 6; src++) begin
        rd_row[target] = rd_row[target] | ({7{here[src]}} & {d_wave_q, vreg[src][4:2]});
      end
    end
    xb_scalar = d_pair_q[SCALAR_LSB +: 32];
    op_xvalid = issue && finish[0];
    op_yvalid = issue && finish[1];
    op_xop = d_pair_q[XOP_LSB +: 6];
    op_yop = d_pair_q[YOP_LSB +: 6];
    op_wave = d_wave_q;
    op_mask = d_pair_q[EXEC_LSB +: 32];
  end

  // ops entering the in-flight list
  logic [1:0][1:0]       issue_bank;
  logic [1:0][BANKS-1:0] d_remaining;

  assign issue_valid = {2{issue}} & finish;
  assign issue_own = !pair_done;
  assign issue_bank[0] = d_pair_q[XDST_LSB +: 2];
  assign issue_bank[1] = d_pair_q[YDST_LSB +: 2];
  always_comb begin
    for (int op = 0; op < 2; op++) begin
      d_remaining[op] = {BANKS{d_valid_q && left_q[op]}} & d_bank_hot_q[op];
    end
  end

  // write schedule and buffer-full hold
  logic [BANKS-1:0] bank_taken_next;
  logic [BANKS-1:0] starve_bank;
  logic             lr_write;
  logic             lr_entry;
  logic [1:0]       lr_bank;
  logic [6:0]       lr_row;
  logic [31:0]      lr_write_mask;

  write_schedule u_write_schedule (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .issue_valid  (issue_valid),
    .issue_bank   (issue_bank),
    .issue_delay  (issue_delay),
    .issue_buffer (issue_buffer),
    .d_remaining  (d_remaining),
    .head_pair    (head_pair),
    .starve_bank  (starve_bank),
    .head_hold    (head_hold),
    .entry_valid  (entry_valid),
    .entry_wave   (entry_wave),
    .entry_reg    (entry_reg),
    .entry_mask   (entry_mask),
    .entry_delay  (entry_delay),
    .entry_buffer (entry_buffer),
    .bank_taken_next (bank_taken_next),
    .lr_write     (lr_write),
    .lr_entry     (lr_entry),
    .lr_bank      (lr_bank),
    .lr_row       (lr_row),
    .lr_mask      (lr_write_mask),
    .wr_en        (wr_en),
    .wr_row       (wr_row),
    .wr_src       (wr_src),
    .wr_mask      (wr_mask),
    .wb_load      (wb_load),
    .wb_src       (wb_src),
    .res_en       (res_en)
  );

  load_return u_load_return (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .lr_valid      (lr_valid),
    .lr_wave       (lr_wave),
    .lr_reg        (lr_reg),
    .lr_mask       (lr_mask),
    .lr_load       (lr_load),
    .bank_taken_next (bank_taken_next),
    .entry_valid   (entry_valid),
    .entry_wave    (entry_wave),
    .entry_reg     (entry_reg),
    .entry_delay   (entry_delay),
    .pending_wave  (lr_pending_wave),
    .pending_reg   (lr_pending_reg),
    .pending_written (lr_pending_written),
    .starve_bank   (starve_bank),
    .write_valid   (lr_write),
    .write_entry   (lr_entry),
    .write_bank    (lr_bank),
    .write_row     (lr_row),
    .write_mask    (lr_write_mask)
  );

  // credit returns: a pair's in its last crossbar cycle, a load return's in the cycle its bank write closes
  logic       return_q;
  logic [3:0] return_wave_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_q <= 1'b0;
      return_wave_q <= '0;
    end else begin
      return_q <= pair_done;
      return_wave_q <= d_wave_q;
    end
  end

  credit_return u_credit_return (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_mode         (test_mode),
    .start             (start),
    .pair_return       (return_q),
    .pair_return_wave  (return_wave_q),
    .lr_return         (lr_write),
    .credit_pair_valid (credit_pair_valid),
    .credit_pair_wave  (credit_pair_wave),
    .credit_lr         (credit_lr)
  );

  // events
  always_comb begin
    pair_event = pair_done;
    split_event = pair_done && !first_q;
    forward_slots = {6{issue}} & active_vector & forward;
    lr_write_event = lr_write;
  end

  // stage D is empty or finishing whenever the select goes ahead, and the first crossbar cycle never stalls
  assert property (@(posedge clk) disable iff (!rst_n || test_mode) !(select && d_valid_q && !pair_done));

endmodule
