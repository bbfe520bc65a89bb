module scoreboard import vrf_pkg::*; (
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 test_mode,
  input  logic                                 no_forward,

  input  logic [WAVES-1:0]                     head_valid,
  input  logic [WAVES-1:0][1:0]                head_dep,
  input  logic [WAVES-1:0][1:0]                head_forwards,
  input  logic [WAVES-1:0]                     stay_full,
  input  logic [WAVES-1:0][5:0]                stay_vector,
  input  logic [WAVES-1:0][5:0][4:0]           stay_regs,
  input  logic [WAVES-1:0][1:0]                stay_forwards,
  input  logic [WAVES-1:0]                     take_full,
  input  logic [WAVES-1:0][5:0]                take_vector,
  input  logic [WAVES-1:0][5:0][4:0]           take_regs,
  input  logic [WAVES-1:0][1:0]                take_forwards,
  input  logic [1:0][WAVES-1:0]                land_wave,
  input  logic [1:0][5:0]                      land_vector,
  input  logic [1:0][5:0][4:0]                 land_regs,
  input  logic [1:0][1:0]                      land_dep,
  input  logic [1:0][1:0]                      land_forwards,
  output logic [1:0][WAVES-1:0]                forward_wave,
  output logic [1:0][31:0]                     forward_mask,
  input  logic [WAVES-1:0]                     d_holds,

  input  logic [WAVES-1:0]                     head_pending,

  input  logic                                 d_valid,
  input  logic [3:0]                           d_wave,
  input  logic [1:0]                           d_ops,
  input  logic [31:0]                          d_exec,
  input  logic [7:0][4:0]                      d_regs,
  input  logic [1:0]                           issue_valid,
  input  logic [1:0][1:0]                      issue_delay,
  input  logic [1:0]                           issue_buffer,
  input  logic                                 issue_own,
  input  logic                                 pair_done,

  output logic [WAVES-1:0]                     head_ready,
  input  logic [WAVES-1:0]                     grant,
  input  logic [WAVES-1:0]                     taken,
  output logic [1:0]                           select_forwards,
  input  logic [1:0]                           d_forwards,
  output logic [5:0]                           first_forward,
  output logic [5:0][1:0]                      first_forward_sel,
  output logic [5:0]                           next_ready,
  output logic [5:0]                           next_forward,
  output logic [5:0][1:0]                      next_forward_sel,

  output logic [INFLIGHT_DEPTH-1:0][1:0]       entry_valid,
  output logic [INFLIGHT_DEPTH-1:0][3:0]       entry_wave,
  output logic [INFLIGHT_DEPTH-1:0][1:0][4:0]  entry_reg,
  output logic [INFLIGHT_DEPTH-1:0][31:0]      entry_mask,
  output logic [INFLIGHT_DEPTH-1:0][1:0][1:0]  entry_delay,
  output logic [INFLIGHT_DEPTH-1:0][1:0]       entry_buffer
);

  localparam int DEPTH = INFLIGHT_DEPTH;

  // an entry of this age has its result in the input register in the crossbar cycle of a pair selected
  // now, and is in the delayed register one age later
  localparam int AGE_FORWARD = FMA_LATENCY - 1;

  // an entry of this age plus its write delay has its bank write readable for a pair selected next cycle
  localparam int AGE_EXIT = FMA_LATENCY;

  // in-flight list: one row per issue cycle, holding at most the X and Y ops of one pair
  logic [DEPTH-1:0][1:0]       valid_q;
  logic [DEPTH-1:0][3:0]       wave_q;
  logic [DEPTH-1:0][31:0]      mask_q;
  logic [DEPTH-1:0][1:0][4:0]  reg_q;
  logic [DEPTH-1:0][1:0][1:0]  delay_q;
  logic [DEPTH-1:0][1:0]       buffer_q;
  logic [DEPTH-1:0][1:0]       youngest_q;
  logic [DEPTH-1:0][1:0]       own_q;

  logic [1:0][4:0]             d_dst;

  assign d_dst = d_regs[7:6];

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
    wave_q[0] <= d_wave;
    mask_q[0] <= d_exec;
    reg_q[0] <= d_dst;
    delay_q[0] <= issue_delay;
    buffer_q[0] <= issue_buffer;
    for (int age = 1; age < DEPTH; age++) begin
      wave_q[age] <= wave_q[age-1];
      mask_q[age] <= mask_q[age-1];
      reg_q[age] <= reg_q[age-1];
      delay_q[age] <= delay_q[age-1];
      buffer_q[age] <= buffer_q[age-1];
    end
  end

  // an older writer of a register loses its youngest flag when a new writer issues
  logic [DEPTH-1:0][1:0] superseded;

  always_comb begin
    for (int age = 0; age < DEPTH; age++) begin
      for (int slot = 0; slot < 2; slot++) begin
        superseded[age][slot] = wave_q[age] == d_wave
                             && ((issue_valid[0] && reg_q[age][slot] == d_dst[0]) || (issue_valid[1] && reg_q[age][slot] == d_dst[1]));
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

  // busy registers: set when a writer issues, cleared when the youngest writer's bank write becomes
  // readable by a pair selected next; one write a bank closes per cycle, so one clear per bank
  logic [WAVES-1:0][VREGS-1:0] busy_q;
  logic [BANKS-1:0]            exit_valid;
  logic [BANKS-1:0][3:0]       exit_wave;
  logic [BANKS-1:0][2:0]       exit_row;
  logic [WAVES-1:0]            set_wave;
  logic [VREGS-1:0]            set_reg;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      exit_valid[bank] = 1'b0;
      exit_wave[bank] = '0;
      exit_row[bank] = '0;
      for (int delay = 0; delay < 4; delay++) begin
        for (int slot = 0; slot < 2; slot++) begin
          logic here;
          here = valid_q[AGE_EXIT+delay][slot] && youngest_q[AGE_EXIT+delay][slot]
              && delay_q[AGE_EXIT+delay][slot] == delay[1:0] && reg_q[AGE_EXIT+delay][slot][1:0] == bank[1:0];
          exit_valid[bank] = exit_valid[bank] | here;
          exit_wave[bank] = exit_wave[bank] | ({4{here}} & wave_q[AGE_EXIT+delay]);
          exit_row[bank] = exit_row[bank] | ({3{here}} & reg_q[AGE_EXIT+delay][slot][4:2]);
        end
      end
    end
    for (int wave = 0; wave < WAVES; wave++) begin
      set_wave[wave] = d_wave == wave[3:0];
    end
    for (int vreg = 0; vreg < VREGS; vreg++) begin
      set_reg[vreg] = (issue_valid[0] && d_dst[0] == vreg[4:0]) || (issue_valid[1] && d_dst[1] == vreg[4:0]);
    end
  end

  logic [WAVES-1:0][VREGS-1:0] busy_left;

  always_comb begin
    for (int wave = 0; wave < WAVES; wave++) begin
      for (int vreg = 0; vreg < VREGS; vreg++) begin
        busy_left[wave][vreg] = busy_q[wave][vreg] && !(exit_valid[vreg % BANKS]
          && exit_wave[vreg % BANKS] == wave[3:0] && exit_row[vreg % BANKS] == vreg[4:2]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q <= '0;
    end else begin
      for (int wave = 0; wave < WAVES; wave++) begin
        busy_q[wave] <= busy_left[wave] | ({VREGS{set_wave[wave]}} & set_reg);
      end
    end
  end

  // forward candidate rows for the next cycle (results as forward inputs four cycles ahead, and the
  // delayed registers then). The destinations of the ops still to issue in D clear their own wave's
  // candidates whether or not they issue now, because the issue is known too late; a head that reads them
  // waits for that pair anyway.
  logic [1:0][1:0][VREGS-1:0] candidate_reg_q;
  logic [VREGS-1:0]           d_writes;
  logic [1:0][VREGS-1:0]      candidate_next;

  always_ff @(posedge clk) begin
    for (int late = 0; late < 2; late++) begin
      for (int slot = 0; slot < 2; slot++) begin
        for (int vreg = 0; vreg < VREGS; vreg++) begin
          candidate_reg_q[late][slot][vreg] <= reg_q[AGE_FORWARD - 2 + late][slot] == vreg[4:0];
        end
      end
    end
  end

  always_comb begin
    for (int vreg = 0; vreg < VREGS; vreg++) begin
      d_writes[vreg] = d_valid && ((d_ops[0] && d_dst[0] == vreg[4:0]) || (d_ops[1] && d_dst[1] == vreg[4:0]));
    end
    for (int late = 0; late < 2; late++) begin
      logic superseding;
      superseding = wave_q[AGE_FORWARD - 1 + late] == d_wave;
      for (int vreg = 0; vreg < VREGS; vreg++) begin
        logic [1:0] here;
        for (int slot = 0; slot < 2; slot++) begin
          here[slot] = valid_q[AGE_FORWARD - 1 + late][slot] && youngest_q[AGE_FORWARD - 1 + late][slot]
                    && candidate_reg_q[late][slot][vreg];
        end
        candidate_next[late][vreg] = here != 2'd0 && !(superseding && d_writes[vreg]);
      end
    end
  end

  // the waves of the candidates a cycle early, none under NO_FORWARD, and the masks the heads must lie
  // within; the heads come back with both checked
  always_comb begin
    for (int late = 0; late < 2; late++) begin
      for (int wave = 0; wave < WAVES; wave++) begin
        forward_wave[late][wave] = !no_forward && wave_q[AGE_FORWARD - 1 + late] == wave[3:0];
      end
      forward_mask[late] = mask_q[AGE_FORWARD - 1 + late];
    end
  end

  // one bit of a row of 32 registers, picked by register number as a flat and-or
  function automatic logic pick(logic [VREGS-1:0] row, logic [4:0] vreg);
    logic [BANKS-1:0] bank_hot;
    logic [7:0]       line_hot;
    logic [7:0]       line;
    for (int bank = 0; bank < BANKS; bank++) begin
      bank_hot[bank] = vreg[1:0] == bank[1:0];
    end
    for (int index = 0; index < 8; index++) begin
      line_hot[index] = vreg[4:2] == index[2:0];
      line[index] = (row[BANKS*index +: BANKS] & bank_hot) != '0;
    end
    return (line & line_hot) != 8'd0;
  endfunction

  function automatic logic sources_wait(logic [VREGS-1:0] waiting, logic [5:0] vector, logic [5:0][4:0] regs);
    logic [5:0] busy_wait;
    for (int src = 0; src < 6; src++) begin
      busy_wait[src] = vector[src] && pick(waiting, regs[src]);
    end
    return busy_wait != '0;
  endfunction

  // readiness for crossbar cycle S+4, judged a cycle ahead for the head each wave will then have. The busy
  // bits used do not yet include the ops of the pair in D that are still to issue, so a head that reads
  // their destinations is held by its dependence flags, or by a compare for the head that replaces a taken
  // one.
  function automatic logic [VREGS-1:0] waiting_row(logic [VREGS-1:0] busy, logic [1:0] forwards,
                                                   logic [1:0][VREGS-1:0] candidates);
    return busy & ~({VREGS{forwards[0]}} & candidates[0]) & ~({VREGS{forwards[1]}} & candidates[1]);
  endfunction

  logic [WAVES-1:0] ready_stay;
  logic [1:0]       ready_land;
  logic             ready_take;
  logic [WAVES-1:0] ready_q;

  // each landing path, from the queue memory and for a bypassed arrival
  always_comb begin
    for (int path = 0; path < 2; path++) begin
      logic [VREGS-1:0] land_busy;
      land_busy = '0;
      for (int wave = 0; wave < WAVES; wave++) begin
        land_busy = land_busy | ({VREGS{land_wave[path][wave]}} & busy_left[wave]);
      end
      ready_land[path] = !sources_wait(waiting_row(land_busy, land_forwards[path], candidate_next),
                                       land_vector[path], land_regs[path]);
    end
    for (int wave = 0; wave < WAVES; wave++) begin
      if (stay_full[wave]) begin
        ready_stay[wave] = !sources_wait(waiting_row(busy_left[wave], stay_forwards[wave], candidate_next),
                                         stay_vector[wave], stay_regs[wave]) && !(d_holds[wave] && (head_dep[wave] & d_ops) != 2'd0);
      end else if (land_wave[0][wave]) begin
        ready_stay[wave] = ready_land[0] && !(d_holds[wave] && (land_dep[0] & d_ops) != 2'd0);
      end else begin
        ready_stay[wave] = ready_land[1] && !(d_holds[wave] && (land_dep[1] & d_ops) != 2'd0);
      end
    end
  end

  always_comb begin
    logic [VREGS-1:0]  busy_row;
    logic [1:0]        forwards;
    logic              full;
    logic [5:0]        vector;
    logic [5:0][4:0]   regs;
    logic              follows_d;
    logic [5:0]        reads_d;
    logic              from_queue;
    busy_row = '0;
    forwards = '0;
    full = 1'b0;
    vector = '0;
    regs = '0;
    follows_d = 1'b0;
    for (int wave = 0; wave < WAVES; wave++) begin
      busy_row = busy_row | ({VREGS{grant[wave]}} & busy_left[wave]);
      forwards = forwards | ({2{grant[wave]}} & take_forwards[wave]);
      full = full | (grant[wave] && take_full[wave]);
      vector = vector | ({6{grant[wave]}} & take_vector[wave]);
      for (int src = 0; src < 6; src++) begin
        regs[src] = regs[src] | ({5{grant[wave]}} & take_regs[wave][src]);
      end
      follows_d = follows_d | (grant[wave] && d_holds[wave]);
    end
    from_queue = (grant & land_wave[0]) != '0;
    if (!full) begin
      vector = from_queue ? land_vector[0] : land_vector[1];
      regs = from_queue ? land_regs[0] : land_regs[1];
    end
    for (int src = 0; src < 6; src++) begin
      reads_d[src] = vector[src] && ((d_ops[0] && regs[src] == d_dst[0]) || (d_ops[1] && regs[src] == d_dst[1]));
    end
    ready_take = (full ? !sources_wait(waiting_row(busy_row, forwards, candidate_next), vector, regs)
                       : from_queue ? ready_land[0] : ready_land[1])
              && !(follows_d && reads_d != '0);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= '0;
    end else begin
      for (int wave = 0; wave < WAVES; wave++) begin
        ready_q[wave] <= taken[wave] ? ready_take : ready_stay[wave];
      end
    end
  end

  always_comb begin
    for (int wave = 0; wave < WAVES; wave++) begin
      head_ready[wave] = head_valid[wave] && ready_q[wave] && !head_pending[wave]
                      && !(d_holds[wave] && (head_dep[wave] & d_ops) != 2'd0);
    end
  end

  // forwards of the pair in D in its first crossbar cycle, the one the select judged. Its candidates are
  // those of the select a cycle earlier, kept in registers of their own; an issue in between can only
  // supersede a register of its own wave, which the select then held back from a pair that reads it.
  // Whether each age may forward to the pair comes with it from the select.
  logic [3:0]      first_live_q;
  logic [3:0][4:0] first_reg_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_live_q <= '0;
    end else begin
      for (int cand = 0; cand < 4; cand++) begin
        first_live_q[cand] <= valid_q[AGE_FORWARD + cand/2][cand%2] && youngest_q[AGE_FORWARD + cand/2][cand%2];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int cand = 0; cand < 4; cand++) begin
      first_reg_q[cand] <= reg_q[AGE_FORWARD + cand/2][cand%2];
    end
  end

  always_comb begin
    select_forwards = '0;
    for (int head = 0; head < WAVES; head++) begin
      select_forwards = select_forwards | ({2{grant[head]}} & head_forwards[head]);
    end
    for (int src = 0; src < 6; src++) begin
      logic [3:0] hit;
      for (int cand = 0; cand < 4; cand++) begin
        hit[cand] = d_forwards[cand/2] && first_live_q[cand] && first_reg_q[cand] == d_regs[src];
      end
      first_forward[src] = hit != 4'd0;
      first_forward_sel[src] = {hit[2] | hit[3], hit[1] | hit[3]};
    end
  end

  // readiness of the sources of the pair in D for its crossbar cycle one cycle from now, the cycle of a
  // pair selected now; entries of the pair's own X are skipped, because Y reads the registers as they were
  // before the pair
  logic [DEPTH-1:0]      wave_match;
  logic [DEPTH-1:0][1:0] unwritten;
  logic [1:0]            covered;

  always_comb begin
    for (int age = 0; age < DEPTH; age++) begin
      wave_match[age] = wave_q[age] == d_wave;
      for (int slot = 0; slot < 2; slot++) begin
        unwritten[age][slot] = age <= AGE_EXIT + int'(delay_q[age][slot]);
      end
    end
    for (int late = 0; late < 2; late++) begin
      covered[late] = (d_exec & ~mask_q[AGE_FORWARD + late]) == 32'd0;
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
      vreg = d_regs[src];
      for (int age = 0; age < DEPTH; age++) begin
        for (int slot = 0; slot < 2; slot++) begin
          match[age][slot] = valid_q[age][slot] && !own_q[age][slot] && wave_match[age] && reg_q[age][slot] == vreg;
        end
      end
      younger_result = match[AGE_FORWARD-1:0] != '0;
      younger_delayed = match[AGE_FORWARD:0] != '0;
      from_result = match[AGE_FORWARD] & {2{covered[0] && !younger_result}};
      from_delayed = match[AGE_FORWARD+1] & {2{covered[1] && !younger_delayed}};
      next_forward[src] = !no_forward && (from_result != 2'd0 || from_delayed != 2'd0);
      next_forward_sel[src][1] = from_result == 2'd0;
      next_forward_sel[src][0] = from_result[1] || from_delayed[1];
      next_ready[src] = next_forward[src] || (match & unwritten) == '0;
    end
  end

  // writes of one register close in issue order
  for (genvar older = 1; older < DEPTH; older++) begin : g_order_older
    for (genvar younger = 0; younger < older; younger++) begin : g_order_younger
      for (genvar older_slot = 0; older_slot < 2; older_slot++) begin : g_order_older_slot
        for (genvar younger_slot = 0; younger_slot < 2; younger_slot++) begin : g_order_younger_slot
          assert property (@(posedge clk) disable iff (!rst_n || test_mode)
            !(valid_q[older][older_slot] && valid_q[younger][younger_slot]
              && wave_q[older] == wave_q[younger]
              && reg_q[older][older_slot] == reg_q[younger][younger_slot])
            || older - int'(delay_q[older][older_slot]) > younger - int'(delay_q[younger][younger_slot]));
        end
      end
    end
  end

endmodule
