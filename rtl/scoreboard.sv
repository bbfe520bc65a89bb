module scoreboard import vrf_pkg::*; (
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 no_forward,

  input  logic [WAVES-1:0]                     head_valid,
  input  logic [WAVES-1:0][127:0]              head_pair,

  input  logic                                 d_valid,
  input  logic [3:0]                           d_wave,
  input  logic [WAVES-1:0]                     d_wave_onehot,
  input  logic [127:0]                         d_pair,

  input  logic [1:0]                           lr_valid,
  input  logic [1:0][3:0]                      lr_wave,
  input  logic [1:0][4:0]                      lr_reg,
  input  logic                                 lr_accept,
  input  logic [3:0]                           lr_accept_wave,
  input  logic [4:0]                           lr_accept_reg,
  input  logic                                 lr_write,
  input  logic [3:0]                           lr_write_wave,
  input  logic [4:0]                           lr_write_reg,

  input  logic [1:0]                           issue_valid,
  input  logic [1:0][1:0]                      issue_delay,
  input  logic [1:0]                           issue_buffer,
  input  logic                                 issue_own,
  input  logic                                 pair_done,

  output logic [WAVES-1:0]                     head_ready,
  output logic [5:0]                           src_bank_ok,
  output logic [5:0]                           src_forward,
  output logic [5:0][3:0]                      src_forward_sel,
  output logic [5:0]                           src_own_written,

  output logic [INFLIGHT_DEPTH-1:0][1:0]       entry_valid,
  output logic [INFLIGHT_DEPTH-1:0][1:0][3:0]  entry_wave,
  output logic [INFLIGHT_DEPTH-1:0][1:0][4:0]  entry_reg,
  output logic [INFLIGHT_DEPTH-1:0][1:0][31:0] entry_mask,
  output logic [INFLIGHT_DEPTH-1:0][1:0][1:0]  entry_delay,
  output logic [INFLIGHT_DEPTH-1:0][1:0]       entry_buffer
);

  localparam int DEPTH = INFLIGHT_DEPTH;

  // ages of an entry whose result is in the input register in the crossbar cycle of a pair in S or in D
  localparam int AGE_RESULT_S = FMA_LATENCY - 1;
  localparam int AGE_RESULT_D = FMA_LATENCY;

  // an entry stops blocking bank reads of pairs in S at this age plus its write delay
  localparam int AGE_EXIT = FMA_LATENCY;
  localparam int AGE_WRITE = FMA_LATENCY + 1;

  logic [DEPTH-1:0][1:0]       valid_q;
  logic [DEPTH-1:0][1:0][3:0]  wave_q;
  logic [DEPTH-1:0][1:0][4:0]  reg_q;
  logic [DEPTH-1:0][1:0][31:0] mask_q;
  logic [DEPTH-1:0][1:0][1:0]  delay_q;
  logic [DEPTH-1:0][1:0]       buffer_q;
  logic [DEPTH-1:0][1:0]       youngest_q;
  logic [DEPTH-1:0][1:0]       own_q;

  logic                        accept_q;
  logic [3:0]                  accept_wave_q;
  logic [4:0]                  accept_reg_q;
  logic [WAVES-1:0][VREGS-1:0] busy_q;
  logic [WAVES-1:0][VREGS-1:0] busy_set;
  logic [WAVES-1:0][VREGS-1:0] busy_clear;
  logic [WAVES-1:0][VREGS-1:0] busy_written;

  logic [1:0][4:0]             d_dst;
  logic [1:0]                  d_op_valid;
  logic [31:0]                 d_exec;

  assign d_dst[0] = d_pair[XDST_LSB +: 5];
  assign d_dst[1] = d_pair[YDST_LSB +: 5];
  assign d_op_valid[0] = d_pair[XOP_LSB +: 6] != 6'd0;
  assign d_op_valid[1] = d_pair[YOP_LSB +: 6] != 6'd0;
  assign d_exec = d_pair[EXEC_LSB +: 32];

  // in-flight list
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else begin
      valid_q[0] <= issue_valid;
      for (int age = 1; age < DEPTH; age++) begin
        valid_q[age] <= valid_q[age-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 2; slot++) begin
      wave_q[0][slot] <= d_wave;
      reg_q[0][slot] <= d_dst[slot];
      mask_q[0][slot] <= d_exec;
      delay_q[0][slot] <= issue_delay[slot];
      buffer_q[0][slot] <= issue_buffer[slot];
    end
    for (int age = 1; age < DEPTH; age++) begin
      wave_q[age] <= wave_q[age-1];
      reg_q[age] <= reg_q[age-1];
      mask_q[age] <= mask_q[age-1];
      delay_q[age] <= delay_q[age-1];
      buffer_q[age] <= buffer_q[age-1];
    end
  end

  // a load return takes effect a cycle after acceptance, still before any pair that depends on it can be selected
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accept_q <= 1'b0;
    end else begin
      accept_q <= lr_accept;
    end
  end

  always_ff @(posedge clk) begin
    accept_wave_q <= lr_accept_wave;
    accept_reg_q <= lr_accept_reg;
  end

  // an older writer of a register loses its youngest flag when a new writer issues
  logic [DEPTH-1:0][1:0] superseded;

  always_comb begin
    for (int age = 0; age < DEPTH; age++) begin
      for (int slot = 0; slot < 2; slot++) begin
        superseded[age][slot] = 1'b0;
        for (int op = 0; op < 2; op++) begin
          if (issue_valid[op] && wave_q[age][slot] == d_wave && reg_q[age][slot] == d_dst[op]) begin
            superseded[age][slot] = 1'b1;
          end
        end
        if (accept_q && wave_q[age][slot] == accept_wave_q && reg_q[age][slot] == accept_reg_q) begin
          superseded[age][slot] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      youngest_q <= '0;
      own_q <= '0;
    end else begin
      youngest_q[0] <= 2'b11;
      own_q[0] <= {2{issue_own}};
      for (int age = 1; age < DEPTH; age++) begin
        youngest_q[age] <= youngest_q[age-1] & ~superseded[age-1];
        own_q[age] <= own_q[age-1] & ~{2{pair_done}};
      end
    end
  end

  assign entry_valid = valid_q;
  assign entry_wave = wave_q;
  assign entry_reg = reg_q;
  assign entry_mask = mask_q;
  assign entry_delay = delay_q;
  assign entry_buffer = buffer_q;

  // busy registers
  // set when a writer issues or a load return is accepted, cleared when the register's last write is readable
  // by a pair selected next; a load return takes the register over from the results still in flight, and its
  // write can be decided in the cycle its acceptance takes effect, so that clear wins
  logic [BANKS-1:0]       exit_valid;
  logic [BANKS-1:0][3:0]  exit_wave;
  logic [BANKS-1:0][2:0]  exit_row;

  always_comb begin
    exit_valid = '0;
    exit_wave = '0;
    exit_row = '0;
    for (int delay = 0; delay < 4; delay++) begin
      for (int slot = 0; slot < 2; slot++) begin
        if (valid_q[AGE_EXIT+delay][slot] && youngest_q[AGE_EXIT+delay][slot] && delay_q[AGE_EXIT+delay][slot] == delay[1:0]) begin
          exit_valid[reg_q[AGE_EXIT+delay][slot][1:0]] = 1'b1;
          exit_wave[reg_q[AGE_EXIT+delay][slot][1:0]] = wave_q[AGE_EXIT+delay][slot];
          exit_row[reg_q[AGE_EXIT+delay][slot][1:0]] = reg_q[AGE_EXIT+delay][slot][4:2];
        end
      end
    end
  end

  always_comb begin
    for (int wave = 0; wave < WAVES; wave++) begin
      for (int vreg = 0; vreg < VREGS; vreg++) begin
        busy_set[wave][vreg] = accept_q && accept_wave_q == wave[3:0] && accept_reg_q == vreg[4:0];
        for (int op = 0; op < 2; op++) begin
          if (issue_valid[op] && d_wave == wave[3:0] && d_dst[op] == vreg[4:0]) begin
            busy_set[wave][vreg] = 1'b1;
          end
        end
        busy_clear[wave][vreg] = exit_valid[vreg % BANKS] && exit_wave[vreg % BANKS] == wave[3:0] && exit_row[vreg % BANKS] == vreg[4:2];
        busy_written[wave][vreg] = lr_write && lr_write_wave == wave[3:0] && lr_write_reg == vreg[4:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q <= '0;
    end else begin
      busy_q <= ((busy_q & ~busy_clear) | busy_set) & ~busy_written;
    end
  end

  // the pair in D has not entered the list yet, so the head of its own wave waits if it reads one of its destinations
  logic [127:0] d_wave_head;
  logic         d_hazard;

  always_comb begin
    d_wave_head = '0;
    for (int wave = 0; wave < WAVES; wave++) begin
      if (d_wave_onehot[wave]) begin
        d_wave_head = d_wave_head | head_pair[wave];
      end
    end
    d_hazard = 1'b0;
    for (int src = 0; src < 6; src++) begin
      logic [6:0] field;
      logic       op_valid;
      field = d_wave_head[XSRC_LSB + SRC_W*src +: SRC_W];
      op_valid = src < 3 ? d_wave_head[XOP_LSB +: 6] != 6'd0 : d_wave_head[YOP_LSB +: 6] != 6'd0;
      for (int op = 0; op < 2; op++) begin
        if (d_valid && d_op_valid[op] && op_valid && field[6:5] == SRC_VREG && field[4:0] == d_dst[op]) begin
          d_hazard = 1'b1;
        end
      end
    end
  end

  // forward inputs in the crossbar cycle of a pair selected now
  logic [3:0]       candidate_live;
  logic [3:0][3:0]  candidate_wave;
  logic [3:0][4:0]  candidate_reg;
  logic [3:0][31:0] candidate_mask;

  // a candidate whose register the pair in D writes again is no longer the youngest writer
  logic [3:0] candidate_rewritten;

  always_comb begin
    for (int cand = 0; cand < 4; cand++) begin
      candidate_rewritten[cand] = 1'b0;
      for (int op = 0; op < 2; op++) begin
        if (d_valid && d_op_valid[op] && d_wave == candidate_wave[cand] && d_dst[op] == candidate_reg[cand]) begin
          candidate_rewritten[cand] = 1'b1;
        end
      end
    end
  end

  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      candidate_live[slot] = valid_q[AGE_RESULT_S][slot] & youngest_q[AGE_RESULT_S][slot] & ~no_forward;
      candidate_wave[slot] = wave_q[AGE_RESULT_S][slot];
      candidate_reg[slot] = reg_q[AGE_RESULT_S][slot];
      candidate_mask[slot] = mask_q[AGE_RESULT_S][slot];
      candidate_live[2+slot] = valid_q[AGE_RESULT_S+1][slot] & youngest_q[AGE_RESULT_S+1][slot] & ~no_forward;
      candidate_wave[2+slot] = wave_q[AGE_RESULT_S+1][slot];
      candidate_reg[2+slot] = reg_q[AGE_RESULT_S+1][slot];
      candidate_mask[2+slot] = mask_q[AGE_RESULT_S+1][slot];
    end
  end

  // a result forwards only to the head of its own wave, and only if that head's lanes lie within its mask
  logic [3:0]            covered;
  logic [WAVES-1:0][3:0] usable;
  logic [WAVES-1:0][5:0] src_blocked;
  logic [WAVES-1:0][1:0] dst_blocked;

  always_comb begin
    for (int cand = 0; cand < 4; cand++) begin
      logic [31:0] exec;
      exec = '0;
      for (int head = 0; head < WAVES; head++) begin
        if (candidate_wave[cand] == head[3:0]) begin
          exec = exec | head_pair[head][EXEC_LSB +: 32];
        end
      end
      covered[cand] = (exec & ~candidate_mask[cand]) == 32'd0;
    end
  end

  always_comb begin
    for (int head = 0; head < WAVES; head++) begin
      for (int cand = 0; cand < 4; cand++) begin
        usable[head][cand] = candidate_live[cand] && !candidate_rewritten[cand] && candidate_wave[cand] == head[3:0] && covered[cand];
      end

      for (int src = 0; src < 6; src++) begin
        logic [6:0] field;
        logic       op_valid;
        logic       forward_hit;
        field = head_pair[head][XSRC_LSB + SRC_W*src +: SRC_W];
        op_valid = src < 3 ? head_pair[head][XOP_LSB +: 6] != 6'd0 : head_pair[head][YOP_LSB +: 6] != 6'd0;
        forward_hit = 1'b0;
        for (int cand = 0; cand < 4; cand++) begin
          if (usable[head][cand] && candidate_reg[cand] == field[4:0]) begin
            forward_hit = 1'b1;
          end
        end
        src_blocked[head][src] = op_valid && field[6:5] == SRC_VREG && busy_q[head][field[4:0]] && !forward_hit;
      end

      for (int op = 0; op < 2; op++) begin
        logic [4:0] dst;
        logic       op_valid;
        dst = op == 0 ? head_pair[head][XDST_LSB +: 5] : head_pair[head][YDST_LSB +: 5];
        op_valid = op == 0 ? head_pair[head][XOP_LSB +: 6] != 6'd0 : head_pair[head][YOP_LSB +: 6] != 6'd0;
        dst_blocked[head][op] = 1'b0;
        for (int entry = 0; entry < 2; entry++) begin
          if (op_valid && lr_valid[entry] && lr_wave[entry] == head[3:0] && lr_reg[entry] == dst) begin
            dst_blocked[head][op] = 1'b1;
          end
        end
      end

      head_ready[head] = head_valid[head] && src_blocked[head] == 6'd0 && dst_blocked[head] == 2'd0 && !(d_wave_onehot[head] && d_hazard);
    end
  end

  // readiness of the sources of the pair in D, for its own crossbar cycle
  // entries of the pair's own X are skipped, because Y reads the registers as they were before the pair
  logic [DEPTH-1:0][1:0] wave_match;
  logic [DEPTH-1:0][1:0] unwritten;
  logic [1:0]            subset_result;
  logic [1:0]            subset_delayed;

  always_comb begin
    for (int age = 0; age < DEPTH; age++) begin
      for (int slot = 0; slot < 2; slot++) begin
        wave_match[age][slot] = valid_q[age][slot] && !own_q[age][slot] && wave_q[age][slot] == d_wave;
        unwritten[age][slot] = age <= AGE_WRITE + int'(delay_q[age][slot]);
      end
    end
    for (int slot = 0; slot < 2; slot++) begin
      subset_result[slot] = (d_exec & ~mask_q[AGE_RESULT_D][slot]) == 32'd0;
      subset_delayed[slot] = (d_exec & ~mask_q[AGE_RESULT_D+1][slot]) == 32'd0;
    end
  end

  always_comb begin
    for (int src = 0; src < 6; src++) begin
      logic [4:0]            vreg;
      logic [DEPTH-1:0][1:0] match;
      logic                  younger_result;
      logic                  younger_delayed;
      logic [1:0]            from_result;
      logic [1:0]            from_delayed;
      vreg = d_pair[XSRC_LSB + SRC_W*src +: 5];
      for (int age = 0; age < DEPTH; age++) begin
        for (int slot = 0; slot < 2; slot++) begin
          match[age][slot] = wave_match[age][slot] && reg_q[age][slot] == vreg;
        end
      end
      younger_result = 1'b0;
      for (int age = 0; age < AGE_RESULT_D; age++) begin
        younger_result = younger_result | (|match[age]);
      end
      younger_delayed = younger_result | (|match[AGE_RESULT_D]);
      from_result = match[AGE_RESULT_D] & subset_result & {2{!younger_result}};
      from_delayed = match[AGE_RESULT_D+1] & subset_delayed & {2{!younger_delayed}};
      src_forward[src] = !no_forward && (from_result != 2'd0 || from_delayed != 2'd0);
      if (from_result[0]) begin
        src_forward_sel[src] = XB_RES_X;
      end else if (from_result[1]) begin
        src_forward_sel[src] = XB_RES_Y;
      end else if (from_delayed[0]) begin
        src_forward_sel[src] = XB_DLY_X;
      end else begin
        src_forward_sel[src] = XB_DLY_Y;
      end
      src_bank_ok[src] = (match & unwritten) == '0;
      src_own_written[src] = 1'b0;
      for (int age = 0; age < DEPTH; age++) begin
        for (int slot = 0; slot < 2; slot++) begin
          if (valid_q[age][slot] && own_q[age][slot] && wave_q[age][slot] == d_wave && reg_q[age][slot] == vreg && !unwritten[age][slot]) begin
            src_own_written[src] = 1'b1;
          end
        end
      end
    end
  end

  // writes of one register close in issue order
  for (genvar older = 1; older < DEPTH; older++) begin : g_order_older
    for (genvar younger = 0; younger < older; younger++) begin : g_order_younger
      for (genvar older_slot = 0; older_slot < 2; older_slot++) begin : g_order_older_slot
        for (genvar younger_slot = 0; younger_slot < 2; younger_slot++) begin : g_order_younger_slot
          assert property (@(posedge clk) disable iff (!rst_n)
            !(valid_q[older][older_slot] && valid_q[younger][younger_slot]
              && wave_q[older][older_slot] == wave_q[younger][younger_slot]
              && reg_q[older][older_slot] == reg_q[younger][younger_slot])
            || older - int'(delay_q[older][older_slot]) > younger - int'(delay_q[younger][younger_slot]));
        end
      end
    end
  end

endmodule
