module issue_ctrl import vrf_pkg::*; (
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic [2:0]                           mode,
  input  logic                                 start,

  input  logic                                 select,
  input  logic [WAVES-1:0]                     grant,
  input  logic [127:0]                         select_pair,
  input  logic [WAVES-1:0][127:0]              head_pair,
  output logic [WAVES-1:0]                     head_hold,
  output logic                                 d_valid,
  output logic                                 d_free,
  output logic [3:0]                           d_wave,
  output logic [WAVES-1:0]                     d_wave_onehot,
  output logic [127:0]                         d_pair,

  input  logic [5:0]                           src_bank_ok,
  input  logic [5:0]                           src_forward,
  input  logic [5:0][3:0]                      src_forward_sel,
  input  logic [5:0]                           src_own_written,
  output logic [1:0]                           issue_valid,
  output logic [1:0][1:0]                      issue_delay,
  output logic [1:0]                           issue_buffer,
  output logic                                 issue_own,
  output logic                                 pair_done,

  input  logic [INFLIGHT_DEPTH-1:0][1:0]       entry_valid,
  input  logic [INFLIGHT_DEPTH-1:0][1:0][3:0]  entry_wave,
  input  logic [INFLIGHT_DEPTH-1:0][1:0][4:0]  entry_reg,
  input  logic [INFLIGHT_DEPTH-1:0][1:0][31:0] entry_mask,
  input  logic [INFLIGHT_DEPTH-1:0][1:0][1:0]  entry_delay,
  input  logic [INFLIGHT_DEPTH-1:0][1:0]       entry_buffer,

  input  logic                                 lr_valid,
  input  logic [3:0]                           lr_wave,
  input  logic [4:0]                           lr_reg,
  input  logic [31:0]                          lr_mask,
  output logic [1:0]                           lr_pending_valid,
  output logic [1:0][3:0]                      lr_pending_wave,
  output logic [1:0][4:0]                      lr_pending_reg,
  output logic                                 lr_written,
  output logic [3:0]                           lr_written_wave,
  output logic [4:0]                           lr_written_reg,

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
  output logic [2:0]                           forward_count,
  output logic                                 lr_write_event
);

  // stage D registers
  logic         d_valid_q;
  logic [3:0]   d_wave_q;
  logic [WAVES-1:0] d_wave_onehot_q;
  logic [127:0] d_pair_q;
  logic [1:0]   left_q;
  logic [1:0]   step_q;
  logic         issued_q;

  assign d_valid = d_valid_q;
  assign d_wave = d_wave_q;
  assign d_wave_onehot = d_wave_onehot_q;
  assign d_pair = d_pair_q;

  // sources of the pair in D
  logic [1:0]      op_valid;
  logic [5:0]      vector;
  logic [5:0]      scalar;
  logic [5:0][4:0] vreg;
  logic [5:0][1:0] bank;

  always_comb begin
    op_valid[0] = d_pair_q[XOP_LSB +: 6] != 6'd0;
    op_valid[1] = d_pair_q[YOP_LSB +: 6] != 6'd0;
    for (int src = 0; src < 6; src++) begin
      logic [6:0] field;
      field = d_pair_q[XSRC_LSB + SRC_W*src +: SRC_W];
      vector[src] = op_valid[src / 3] && field[6:5] == SRC_VREG;
      scalar[src] = op_valid[src / 3] && field[6:5] == SRC_SCALAR;
      vreg[src] = field[4:0];
      bank[src] = field[1:0];
    end
  end

  // read groups: the n-th distinct register of a bank within one op is read in the op's n-th crossbar cycle
  logic [5:0][1:0] group;
  logic [1:0][1:0] last_group;
  logic            conflict;
  logic            whole;

  always_comb begin
    for (int op = 0; op < 2; op++) begin
      int base;
      base = 3 * op;
      group[base] = 2'd0;
      group[base+1] = {1'b0, vector[base] && bank[base+1] == bank[base] && vreg[base+1] != vreg[base]};
      if (vector[base] && vreg[base+2] == vreg[base]) begin
        group[base+2] = 2'd0;
      end else if (vector[base+1] && vreg[base+2] == vreg[base+1]) begin
        group[base+2] = group[base+1];
      end else begin
        group[base+2] = {1'b0, vector[base] && bank[base+2] == bank[base]}
                      + {1'b0, vector[base+1] && bank[base+2] == bank[base+1] && !(vector[base] && vreg[base+1] == vreg[base])};
      end
      last_group[op] = 2'd0;
      for (int src = base; src < base + 3; src++) begin
        if (vector[src] && group[src] > last_group[op]) begin
          last_group[op] = group[src];
        end
      end
    end

    conflict = 1'b0;
    for (int first = 0; first < 6; first++) begin
      for (int second = first + 1; second < 6; second++) begin
        if (vector[first] && vector[second] && bank[first] == bank[second] && vreg[first] != vreg[second]) begin
          conflict = 1'b1;
        end
      end
    end
    whole = !conflict && !(mode[MODE_SPLIT_ALL] && op_valid[0] && op_valid[1]);
  end

  // the crossbar cycle this cycle would issue
  logic [1:0] current;
  logic [1:0] finish;
  logic [5:0] active_vector;
  logic [5:0] active_scalar;
  logic       stall;
  logic       issue;

  always_comb begin
    current[0] = left_q[0];
    current[1] = left_q[1] && (whole || !left_q[0]);
    for (int op = 0; op < 2; op++) begin
      finish[op] = current[op] && step_q == last_group[op];
    end
    for (int src = 0; src < 6; src++) begin
      active_vector[src] = current[src / 3] && vector[src] && group[src] == step_q;
      active_scalar[src] = finish[src / 3] && scalar[src];
    end
    stall = (active_vector & ~(src_forward | src_bank_ok)) != 6'd0;
    issue = d_valid_q && left_q != 2'd0 && !stall;
    pair_done = d_valid_q && !stall && (left_q & ~finish) == 2'd0;
    d_free = !d_valid_q || pair_done;
  end

  // next pair into D
  logic [3:0] grant_wave;

  always_comb begin
    grant_wave = '0;
    for (int wave = 0; wave < WAVES; wave++) begin
      if (grant[wave]) begin
        grant_wave = grant_wave | wave[3:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d_valid_q <= 1'b0;
      left_q <= '0;
      step_q <= '0;
      issued_q <= 1'b0;
    end else if (d_free) begin
      d_valid_q <= select;
      left_q[0] <= select && select_pair[XOP_LSB +: 6] != 6'd0;
      left_q[1] <= select && select_pair[YOP_LSB +: 6] != 6'd0;
      step_q <= '0;
      issued_q <= 1'b0;
    end else if (issue) begin
      left_q <= left_q & ~finish;
      step_q <= finish != 2'd0 ? 2'd0 : step_q + 2'd1;
      issued_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d_wave_q <= '0;
      d_wave_onehot_q <= '0;
      d_pair_q <= '0;
    end else if (d_free && select) begin
      d_wave_q <= grant_wave;
      d_wave_onehot_q <= grant;
      d_pair_q <= select_pair;
    end
  end

  // crossbar cycle
  always_comb begin
    rd_en = '0;
    rd_row = '0;
    for (int src = 0; src < 6; src++) begin
      xb_load[src] = issue && (active_vector[src] || active_scalar[src]);
      if (active_scalar[src]) begin
        xb_sel[src] = XB_SCALAR;
      end else if (src_forward[src]) begin
        xb_sel[src] = src_forward_sel[src];
      end else begin
        xb_sel[src] = {2'b00, bank[src]};
      end
      if (issue && active_vector[src] && !src_forward[src]) begin
        rd_en[bank[src]] = 1'b1;
        rd_row[bank[src]] = {d_wave_q, vreg[src][4:2]};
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
  logic [1:0][1:0] issue_bank;
  logic [1:0]      d_remaining;

  assign issue_valid = {2{issue}} & finish;
  assign issue_own = !pair_done;
  assign issue_bank[0] = d_pair_q[XDST_LSB +: 2];
  assign issue_bank[1] = d_pair_q[YDST_LSB +: 2];
  assign d_remaining = {2{d_valid_q}} & left_q;

  // write schedule and buffer-full hold
  logic [BANKS-1:0] bank_taken;
  logic [BANKS-1:0] starve_bank;
  logic             lr_write;
  logic             lr_entry;
  logic [1:0]       lr_bank;
  logic [6:0]       lr_row;
  logic [31:0]      lr_write_mask;

  write_schedule u_write_schedule (
    .clk          (clk),
    .rst_n        (rst_n),
    .issue_valid  (issue_valid),
    .issue_bank   (issue_bank),
    .issue_delay  (issue_delay),
    .issue_buffer (issue_buffer),
    .d_remaining  (d_remaining),
    .d_bank       (issue_bank),
    .head_pair    (head_pair),
    .starve_bank  (starve_bank),
    .head_hold    (head_hold),
    .entry_valid  (entry_valid),
    .entry_wave   (entry_wave),
    .entry_reg    (entry_reg),
    .entry_mask   (entry_mask),
    .entry_delay  (entry_delay),
    .entry_buffer (entry_buffer),
    .bank_taken   (bank_taken),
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
    .lr_valid      (lr_valid),
    .lr_wave       (lr_wave),
    .lr_reg        (lr_reg),
    .lr_mask       (lr_mask),
    .lr_load       (lr_load),
    .bank_taken    (bank_taken),
    .entry_valid   (entry_valid),
    .entry_wave    (entry_wave),
    .entry_reg     (entry_reg),
    .entry_delay   (entry_delay),
    .pending_valid (lr_pending_valid),
    .pending_wave  (lr_pending_wave),
    .pending_reg   (lr_pending_reg),
    .starve_bank   (starve_bank),
    .write_valid   (lr_write),
    .write_entry   (lr_entry),
    .write_bank    (lr_bank),
    .write_row     (lr_row),
    .write_mask    (lr_write_mask)
  );

  assign lr_written = lr_write;
  assign lr_written_wave = lr_row[6:3];
  assign lr_written_reg = {lr_row[2:0], lr_bank};

  // credit returns: a pair's after its last bank read, a load return's in the cycle its bank write closes
  logic       return_q;
  logic [3:0] return_wave_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_q <= 1'b0;
    end else begin
      return_q <= pair_done;
    end
  end

  always_ff @(posedge clk) begin
    return_wave_q <= d_wave_q;
  end

  credit_return u_credit_return (
    .clk               (clk),
    .rst_n             (rst_n),
    .start             (start),
    .pair_return       (return_q),
    .pair_return_wave  (return_wave_q),
    .lr_return         (lr_write),
    .credit_pair_valid (credit_pair_valid),
    .credit_pair_wave  (credit_pair_wave),
    .credit_lr         (credit_lr)
  );

  // a split Y reads its own X's destination as it was before the pair, so that read must come before X's write closes
  for (genvar src = 0; src < 6; src++) begin : g_own_read
    assert property (@(posedge clk) disable iff (!rst_n) !(issue && active_vector[src] && !src_forward[src] && src_own_written[src]));
  end

  // events
  always_comb begin
    pair_event = pair_done;
    split_event = pair_done && issued_q;
    forward_count = '0;
    for (int src = 0; src < 6; src++) begin
      forward_count = forward_count + {2'd0, issue && active_vector[src] && src_forward[src]};
    end
    lr_write_event = lr_write;
  end

endmodule
