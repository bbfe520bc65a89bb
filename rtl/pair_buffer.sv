module pair_buffer import vrf_pkg::*; (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        test_mode,

  input  logic                        pair_valid,
  input  logic [3:0]                  pair_wave,
  input  logic [127:0]                pair_data,

  input  logic [WAVES-1:0]            grant,
  input  logic [WAVES-1:0]            taken,

  input  logic [1:0][WAVES-1:0]       forward_wave,
  input  logic [1:0][31:0]            forward_mask,
  input  logic [1:0][WAVES-1:0]       pending_wave,
  input  logic [1:0][4:0]             pending_reg,
  input  logic [1:0]                  pending_written,

  output logic [WAVES-1:0]            head_valid,
  output logic [WAVES-1:0][127:0]     head_pair,
  output logic [WAVES-1:0][1:0]       head_dep,
  output logic [WAVES-1:0]            head_pending,
  output logic [WAVES-1:0][1:0]       head_forwards,
  output logic [WAVES-1:0]            stay_full,
  output logic [WAVES-1:0][5:0]       stay_vector,
  output logic [WAVES-1:0][5:0][4:0]  stay_regs,
  output logic [WAVES-1:0][1:0]       stay_forwards,
  output logic [WAVES-1:0]            take_full,
  output logic [WAVES-1:0][5:0]       take_vector,
  output logic [WAVES-1:0][5:0][4:0]  take_regs,
  output logic [WAVES-1:0][1:0]       take_forwards,
  output logic [1:0][WAVES-1:0]       land_wave,
  output logic [1:0][5:0]             land_vector,
  output logic [1:0][5:0][4:0]        land_regs,
  output logic [1:0][1:0]             land_dep,
  output logic [1:0][1:0]             land_forwards,
  output logic [WAVES-1:0]            head_new,
  output logic [WAVES-1:0]            head_refilled,
  output logic [WAVES-1:0][6:0]       head_stamp,
  output logic                        refill_stamp_valid,
  output logic [6:0]                  refill_stamp,
  output logic [WAVES-1:0]            next_known,
  output logic [WAVES-1:0][6:0]       next_stamp,
  output logic [127:0]                select_word,
  input  logic                        select,
  output logic                        select_legal,
  output logic [1:0]                  select_ops
);

  // pairs are kept with six-bit source codes
  localparam int CODE_W = 6;

  function automatic logic [127:0] pack(logic [127:0] pair);
    logic [127:0] word;
    word = pair;
    for (int src = 0; src < 6; src++) begin
      logic [6:0] field;
      field = pair[XSRC_LSB + SRC_W*src +: SRC_W];
      if (field[6:5] == SRC_VREG) begin
        word[XSRC_LSB + CODE_W*src +: CODE_W] = {1'b0, field[4:0]};
      end else begin
        word[XSRC_LSB + CODE_W*src +: CODE_W] = {5'b10000, field[6:5] == SRC_SCALAR};
      end
    end
    return word;
  endfunction

  function automatic logic [127:0] unpack(logic [127:0] word);
    logic [127:0] pair;
    pair = word;
    for (int src = 0; src < 6; src++) begin
      logic [CODE_W-1:0] code;
      code = word[XSRC_LSB + CODE_W*src +: CODE_W];
      if (!code[5]) begin
        pair[XSRC_LSB + SRC_W*src +: SRC_W] = {SRC_VREG, code[4:0]};
      end else begin
        pair[XSRC_LSB + SRC_W*src +: SRC_W] = {code[0] ? SRC_SCALAR : SRC_NONE, 5'd0};
      end
    end
    return pair;
  endfunction

  // input capture
  logic             capture_valid_q;
  logic [3:0]       capture_wave_q;
  logic [WAVES-1:0] capture_hot_q;
  logic [127:0]     capture_data_q;
  logic [127:0]     capture_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_valid_q <= 1'b0;
      capture_hot_q <= '0;
    end else begin
      capture_valid_q <= pair_valid;
      for (int wave = 0; wave < WAVES; wave++) begin
        capture_hot_q[wave] <= pair_valid && pair_wave == wave[3:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    capture_wave_q <= pair_wave;
    capture_data_q <= pair_data;
  end

  assign capture_word = pack(capture_data_q);

  // queue state per wave
  logic [WAVES-1:0]        head0_valid_q;
  logic [WAVES-1:0]        head1_valid_q;
  logic [WAVES-1:0]        head1_full_q;
  logic [WAVES-1:0]        head1_room_q;
  logic [WAVES-1:0]        head0_steer_q;
  logic [WAVES-1:0]        head1_steer_q;
  logic [WAVES-1:0][127:0] head0;
  logic [WAVES-1:0][127:0] head1;
  logic [WAVES-1:0][1:0]   head0_dep_q;
  logic [WAVES-1:0][1:0]   head1_dep_q;
  logic [WAVES-1:0]        head0_legal_q;
  logic [WAVES-1:0]        head1_legal_q;
  logic [WAVES-1:0][1:0]   head0_pending_q;
  logic [WAVES-1:0][1:0]   head1_pending_q;
  logic [WAVES-1:0][3:0]   write_ptr_q;
  logic [WAVES-1:0][3:0]   read_ptr_q;
  logic [WAVES-1:0]        stored_any;
  logic [WAVES-1:0]        refill_hot_q;
  logic                    refill_q;

  logic [127:0]            ram_data;
  logic [127:0]            ram_pair;

  assign ram_pair = unpack(ram_data);

  // Two landing paths, one from the queue memory and one for a bypassed arrival, so that an arrival for a
  // wave with an empty queue reaches a head while a refill lands in another wave. Each wave takes its
  // path by whether a refill of its own lands.
  logic                    from_ram;
  logic [WAVES-1:0]        bypass;
  logic [WAVES-1:0]        land;

  logic [WAVES-1:0]        bypass_free;
  logic [WAVES-1:0]        bypass_taken;

  assign from_ram = refill_q;

  // a wave with both heads full takes a bypassed arrival only in the cycle its head 0 leaves
  always_comb begin
    for (int wave = 0; wave < WAVES; wave++) begin
      bypass_taken[wave] = capture_hot_q[wave] && !refill_hot_q[wave] && !stored_any[wave];
      bypass_free[wave] = bypass_taken[wave] && !(head0_valid_q[wave] && head1_valid_q[wave]);
      bypass[wave] = taken[wave] ? bypass_taken[wave] : bypass_free[wave];
      land[wave] = refill_hot_q[wave] || bypass[wave];
    end
  end

  // landing checks, made on the queue data and on the arrival
  function automatic logic legal_alone(logic [127:0] pair);
    logic [1:0]      op_valid;
    logic [5:0]      vector;
    logic [5:0][4:0] vreg;
    logic [5:0][5:0] clash;
    op_valid[0] = pair[XOP_LSB +: 6] != 6'd0;
    op_valid[1] = pair[YOP_LSB +: 6] != 6'd0;
    for (int src = 0; src < 6; src++) begin
      vector[src] = op_valid[src / 3] && pair[XSRC_LSB + SRC_W*src + 5 +: 2] == SRC_VREG;
      vreg[src] = pair[XSRC_LSB + SRC_W*src +: 5];
    end
    for (int first = 0; first < 6; first++) begin
      for (int second = 0; second < 6; second++) begin
        clash[first][second] = first < second && vector[first] && vector[second]
                            && vreg[first][1:0] == vreg[second][1:0] && vreg[first] != vreg[second];
      end
    end
    return clash == '0;
  endfunction

  function automatic logic [1:0] reads_result(logic [63:0] pair, logic [21:0] ahead);
    logic [1:0]      op_valid;
    logic [1:0]      ahead_valid;
    logic [5:0][1:0] hit;
    op_valid[0] = pair[XOP_LSB +: 6] != 6'd0;
    op_valid[1] = pair[YOP_LSB +: 6] != 6'd0;
    ahead_valid[0] = ahead[XOP_LSB +: 6] != 6'd0;
    ahead_valid[1] = ahead[YOP_LSB +: 6] != 6'd0;
    for (int src = 0; src < 6; src++) begin
      logic [6:0] field;
      field = pair[XSRC_LSB + SRC_W*src +: SRC_W];
      hit[src][0] = ahead_valid[0] && ahead[XDST_LSB +: 5] == field[4:0];
      hit[src][1] = ahead_valid[1] && ahead[YDST_LSB +: 5] == field[4:0];
      hit[src] = hit[src] & {2{op_valid[src / 3] && field[6:5] == SRC_VREG}};
    end
    return {hit[0][1] | hit[1][1] | hit[2][1] | hit[3][1] | hit[4][1] | hit[5][1],
            hit[0][0] | hit[1][0] | hit[2][0] | hit[3][0] | hit[4][0] | hit[5][0]};
  endfunction

  // load-return pending flags are set only at landing: the sender presents a pair that names a pending
  // register only after the load return, so no pair already in a head needs the check
  function automatic logic names(logic [127:0] pair, logic [4:0] vreg);
    logic [1:0] op_valid;
    logic [5:0] source;
    logic [1:0] result;
    op_valid[0] = pair[XOP_LSB +: 6] != 6'd0;
    op_valid[1] = pair[YOP_LSB +: 6] != 6'd0;
    for (int src = 0; src < 6; src++) begin
      source[src] = op_valid[src / 3] && pair[XSRC_LSB + SRC_W*src + 5 +: 2] == SRC_VREG
                 && pair[XSRC_LSB + SRC_W*src +: 5] == vreg;
    end
    result[0] = op_valid[0] && pair[XDST_LSB +: 5] == vreg;
    result[1] = op_valid[1] && pair[YDST_LSB +: 5] == vreg;
    return source != '0 || result != '0;
  endfunction

  logic [1:0] ram_pending;
  logic [1:0] arrival_pending;

  always_comb begin
    for (int entry = 0; entry < 2; entry++) begin
      ram_pending[entry] = (refill_hot_q & pending_wave[entry]) != '0 && names(ram_pair, pending_reg[entry]);
      arrival_pending[entry] = (capture_hot_q & pending_wave[entry]) != '0 && names(capture_data_q, pending_reg[entry]);
    end
  end

  logic [1:0][21:0]  ram_ahead;
  logic [1:0][21:0]  capture_ahead;
  logic              ram_legal;
  logic [1:0]        ram_dep0;
  logic [1:0]        ram_dep1;
  logic              arrival_legal;
  logic [1:0]        arrival_dep0;
  logic [1:0]        arrival_dep1;

  always_comb begin
    ram_ahead = '0;
    capture_ahead = '0;
    for (int wave = 0; wave < WAVES; wave++) begin
      ram_ahead[0] = ram_ahead[0] | ({22{refill_hot_q[wave]}} & head0[wave][21:0]);
      ram_ahead[1] = ram_ahead[1] | ({22{refill_hot_q[wave]}} & head1[wave][21:0]);
      capture_ahead[0] = capture_ahead[0] | ({22{capture_hot_q[wave]}} & head0[wave][21:0]);
      capture_ahead[1] = capture_ahead[1] | ({22{capture_hot_q[wave]}} & head1[wave][21:0]);
    end
    ram_legal = legal_alone(ram_pair);
    ram_dep0 = reads_result(ram_pair[63:0], ram_ahead[0][21:0]);
    ram_dep1 = reads_result(ram_pair[63:0], ram_ahead[1][21:0]);
    arrival_legal = legal_alone(capture_data_q);
    arrival_dep0 = reads_result(capture_data_q[63:0], capture_ahead[0][21:0]);
    arrival_dep1 = reads_result(capture_data_q[63:0], capture_ahead[1][21:0]);
  end

  // forward candidates whose lanes cover each head's, for the next cycle
  function automatic logic [1:0] lanes_within(logic [31:0] exec, logic [1:0][31:0] masks);
    logic [1:0] result;
    for (int late = 0; late < 2; late++) begin
      result[late] = (exec & ~masks[late]) == 32'd0;
    end
    return result;
  endfunction

  logic [1:0][1:0]         land_covered;
  logic [WAVES-1:0][1:0]   head_forwards_q;

  assign land_covered[0] = lanes_within(ram_data[EXEC_LSB +: 32], forward_mask);
  assign land_covered[1] = lanes_within(capture_data_q[EXEC_LSB +: 32], forward_mask);

  logic [WAVES-1:0][1:0] covered_stay;
  logic [WAVES-1:0][1:0] covered_take;

  always_comb begin
    for (int wave = 0; wave < WAVES; wave++) begin
      covered_stay[wave] = lanes_within(head0[wave][EXEC_LSB +: 32], forward_mask);
      covered_take[wave] = lanes_within(head1[wave][EXEC_LSB +: 32], forward_mask);
      for (int late = 0; late < 2; late++) begin
        stay_forwards[wave][late] = forward_wave[late][wave] && covered_stay[wave][late];
        take_forwards[wave][late] = forward_wave[late][wave] && covered_take[wave][late];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int wave = 0; wave < WAVES; wave++) begin
      if (taken[wave] ? head1_steer_q[wave] : head0_steer_q[wave]) begin
        head_forwards_q[wave] <= taken[wave] ? take_forwards[wave] : stay_forwards[wave];
      end else begin
        head_forwards_q[wave] <= refill_hot_q[wave] ? land_forwards[0] : {2{capture_hot_q[wave]}} & land_forwards[1];
      end
    end
  end

  assign head_forwards = head_forwards_q;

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

  // refill reads. A taken wave without a second head reads first, so that one wave can issue every cycle.
  // A wave with pairs stored but no head comes next, ahead of other take reads, because its oldest pair is
  // out of the select until it lands. A wave that was dry in the last cycle goes before one that has just
  // run dry, which keeps a high wave from waiting behind lower ones. Without a dry wave the taken wave
  // reads, and otherwise a wave with room. An arrival that meets a refill of its own wave is written to
  // the queue memory and read in the same cycle, its word then taken from the write, so that it can land
  // next behind the refill: by the take read when the wave is taken, and as a dry wave when the refill
  // lands in an empty wave.
  logic [WAVES-1:0] refill_idle;
  logic             idle_read;
  logic             take_read;
  logic [WAVES-1:0] reading;
  logic             ram_read;
  logic             ram_enable;
  logic [6:0]       take_addr;
  logic [6:0]       idle_addr;
  logic [6:0]       ram_read_addr;
  logic [WAVES-1:0] room;
  logic [WAVES-1:0] dry;
  logic [WAVES-1:0] pool;
  logic [WAVES-1:0] idle_pick;
  logic [WAVES-1:0] take_ok;
  logic [WAVES-1:0] dry_q;
  logic [WAVES-1:0] stale;
  logic [WAVES-1:0] behind;
  logic [WAVES-1:0] behind_take;
  logic [WAVES-1:0] behind_dry;
  logic [WAVES-1:0] dry_any;

  always_comb begin
    for (int wave = 0; wave < WAVES; wave++) begin
      room[wave] = stored_any[wave] && !refill_hot_q[wave] && head1_room_q[wave];
      dry[wave] = room[wave] && !head0_valid_q[wave];
      behind[wave] = capture_hot_q[wave] && refill_hot_q[wave] && !stored_any[wave] && !head1_valid_q[wave];
      behind_take[wave] = behind[wave] && head0_valid_q[wave];
      behind_dry[wave] = behind[wave] && !head0_valid_q[wave];
    end
    dry_any = dry | behind_dry;
    stale = dry & dry_q;
    pool = stale != '0 ? stale : dry_any != '0 ? dry_any : room;
    idle_pick = lowest(pool);
    take_ok = room | behind_take | (stored_any & {WAVES{dry_any == '0}});

    take_read = (taken & take_ok) != '0;
    refill_idle = idle_pick & {WAVES{!take_read}};
    idle_read = refill_idle != '0;
    reading = idle_read ? refill_idle : taken & (stored_any | behind_take);
    ram_read = idle_read || (taken & (stored_any | behind_take)) != '0;
    ram_enable = pool != '0 || select;
    take_addr = '0;
    idle_addr = '0;
    for (int wave = 0; wave < WAVES; wave++) begin
      take_addr = take_addr | ({7{grant[wave] && take_ok[wave]}} & {wave[3:0], read_ptr_q[wave][2:0]});
      idle_addr = idle_addr | ({7{idle_pick[wave]}} & {wave[3:0], read_ptr_q[wave][2:0]});
    end
    ram_read_addr = take_addr | ({7{!take_read}} & idle_addr);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refill_hot_q <= '0;
      refill_q <= 1'b0;
      dry_q <= '0;
    end else begin
      refill_hot_q <= reading;
      refill_q <= ram_read;
      dry_q <= dry;
    end
  end

  // every arrival is written to the ring; a bypassed copy is skipped by the read pointer
  logic [127:0] ram_read_data;
  logic [127:0] written_q;
  logic         read_written_q;
  logic [6:0]   write_addr;

  assign write_addr = {capture_wave_q, write_ptr_q[capture_wave_q][2:0]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_written_q <= 1'b0;
    end else begin
      read_written_q <= ram_read && capture_valid_q && ram_read_addr == write_addr;
    end
  end

  always_ff @(posedge clk) begin
    written_q <= capture_word;
  end

  assign ram_data = read_written_q ? written_q : ram_read_data;

  sram_1r1w_128x64 u_queue_lo (
    .clk   (clk),
    .ren   (ram_enable),
    .raddr (ram_read_addr),
    .rdata (ram_read_data[63:0]),
    .wen   (capture_valid_q),
    .waddr (write_addr),
    .wdata (capture_word[63:0]),
    .wmask ({64{1'b1}})
  );

  sram_1r1w_128x64 u_queue_hi (
    .clk   (clk),
    .ren   (ram_enable),
    .raddr (ram_read_addr),
    .rdata (ram_read_data[127:64]),
    .wen   (capture_valid_q),
    .waddr (write_addr),
    .wdata (capture_word[127:64]),
    .wmask ({64{1'b1}})
  );

  // ring pointers with a wrap bit. stored_q is built from both outcomes of the read so that the late take
  // only selects one.
  logic [WAVES-1:0] stored_q;

  assign stored_any = stored_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr_q <= '0;
      read_ptr_q <= '0;
      stored_q <= '0;
    end else begin
      for (int wave = 0; wave < WAVES; wave++) begin
        logic [3:0] write_next;
        logic       advance;
        write_next = write_ptr_q[wave] + {3'd0, capture_hot_q[wave]};
        advance = taken[wave] ? take_ok[wave] || bypass_taken[wave] : refill_idle[wave] || bypass_free[wave];
        write_ptr_q[wave] <= write_next;
        if (advance) begin
          read_ptr_q[wave] <= read_ptr_q[wave] + 4'd1;
        end
        stored_q[wave] <= advance ? write_next != read_ptr_q[wave] + 4'd1 : write_next != read_ptr_q[wave];
      end
    end
  end

  // head loads
  logic [WAVES-1:0] load0;
  logic [WAVES-1:0] load1;

  always_comb begin
    for (int wave = 0; wave < WAVES; wave++) begin
      load0[wave] = taken[wave] ? head1_valid_q[wave] || land[wave] : land[wave] && !head0_valid_q[wave];
      load1[wave] = land[wave] && (taken[wave] ? head1_valid_q[wave] : head0_valid_q[wave]);
    end
  end

  // head1_full_q, head1_room_q and the steer flags are copies of the valid flags, kept apart to split the
  // load of the head multiplexers from the refill picker and the readiness inputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head0_valid_q <= '0;
      head1_valid_q <= '0;
      head1_full_q <= '0;
      head1_room_q <= '0;
      head0_steer_q <= '0;
      head1_steer_q <= '0;
    end else begin
      for (int wave = 0; wave < WAVES; wave++) begin
        logic [1:0] count;
        count = {1'b0, head0_valid_q[wave] && !taken[wave]} + {1'b0, head1_valid_q[wave]} + {1'b0, land[wave]};
        head0_valid_q[wave] <= count != 2'd0;
        head1_valid_q[wave] <= count == 2'd2;
        head1_full_q[wave] <= count == 2'd2;
        head1_room_q[wave] <= count != 2'd2;
        head0_steer_q[wave] <= count != 2'd0;
        head1_steer_q[wave] <= count == 2'd2;
      end
    end
  end

  // Order of the pairs held: each pair's rank among them, 0 for the oldest, kept by queue slot. A
  // selected pair leaves the ranks one cycle later, so all ranks of one cycle still count it. Ranks stay
  // exact however long a pair waits, where arrival stamps of any width would wrap. Each wave keeps the
  // ranks of its oldest two pairs apart, for the select's compares.
  logic [WAVES-1:0][7:0][6:0] rank_q;
  logic [WAVES-1:0][2:0]      oldest_ptr_q;
  logic [WAVES-1:0][6:0]      oldest_rank_q;
  logic [WAVES-1:0][6:0]      second_rank_q;
  logic [7:0]                 ranked_q;
  logic                       leave_q;
  logic [6:0]                 leave_rank_q;
  logic [7:0]                 arrival_count;
  logic [6:0]                 arrival_rank;
  logic [6:0]                 selected_rank;

  function automatic logic [6:0] closed_up(logic [6:0] rank, logic leave, logic [6:0] leave_rank);
    return rank - {6'd0, leave && rank > leave_rank};
  endfunction

  // the selected pair's credit comes back only after it has left the ranks, so at most 128 are ranked
  assign arrival_count = ranked_q - {7'd0, leave_q};
  assign arrival_rank = arrival_count[6:0];

  always_comb begin
    selected_rank = '0;
    for (int wave = 0; wave < WAVES; wave++) begin
      selected_rank = selected_rank | ({7{grant[wave]}} & oldest_rank_q[wave]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ranked_q <= '0;
      leave_q <= 1'b0;
      leave_rank_q <= '0;
      oldest_ptr_q <= '0;
    end else begin
      ranked_q <= arrival_count + {7'd0, capture_valid_q};
      leave_q <= select;
      leave_rank_q <= closed_up(selected_rank, leave_q, leave_rank_q);
      for (int wave = 0; wave < WAVES; wave++) begin
        oldest_ptr_q[wave] <= oldest_ptr_q[wave] + {2'd0, taken[wave]};
      end
    end
  end

  // Each slot's rank for the next cycle, and the wave's oldest pairs taken from them: oldest_rank_q and
  // second_rank_q always equal the ranks of the slots at oldest_ptr_q and the one after it.
  logic [WAVES-1:0][7:0][6:0] rank_next;
  logic [WAVES-1:0][6:0]      first_next;
  logic [WAVES-1:0][6:0]      second_next;
  logic [WAVES-1:0][6:0]      third_next;

  always_comb begin
    for (int wave = 0; wave < WAVES; wave++) begin
      for (int slot = 0; slot < 8; slot++) begin
        rank_next[wave][slot] = capture_hot_q[wave] && write_ptr_q[wave][2:0] == slot[2:0] ? arrival_rank
                              : closed_up(rank_q[wave][slot], leave_q, leave_rank_q);
      end
      first_next[wave] = rank_next[wave][oldest_ptr_q[wave]];
      second_next[wave] = rank_next[wave][oldest_ptr_q[wave] + 3'd1];
      third_next[wave] = rank_next[wave][oldest_ptr_q[wave] + 3'd2];
    end
  end

  always_ff @(posedge clk) begin
    rank_q <= rank_next;
    for (int wave = 0; wave < WAVES; wave++) begin
      oldest_rank_q[wave] <= taken[wave] ? second_next[wave] : first_next[wave];
      second_rank_q[wave] <= taken[wave] ? third_next[wave] : second_next[wave];
    end
  end

  // ranks for placing new heads; a bypassed arrival is the youngest and needs none. The rank of the head
  // that replaces a taken one is given as it will stand in the next cycle.
  always_comb begin
    refill_stamp_valid = from_ram;
    refill_stamp = '0;
    for (int wave = 0; wave < WAVES; wave++) begin
      refill_stamp = refill_stamp | ({7{refill_hot_q[wave]}} & oldest_rank_q[wave]);
      head_stamp[wave] = oldest_rank_q[wave];
      next_known[wave] = head1_valid_q[wave] || refill_hot_q[wave];
      next_stamp[wave] = second_next[wave];
    end
  end

  always_ff @(posedge clk) begin
    for (int wave = 0; wave < WAVES; wave++) begin
      logic [1:0] land_dep0;
      logic [1:0] land_dep1;
      logic       land_legal;
      land_dep0 = refill_hot_q[wave] ? ram_dep0 : arrival_dep0;
      land_dep1 = refill_hot_q[wave] ? ram_dep1 : arrival_dep1;
      land_legal = refill_hot_q[wave] ? ram_legal : arrival_legal;
      if (load0[wave]) begin
        head0_dep_q[wave] <= head1_valid_q[wave] ? head1_dep_q[wave] : land_dep0;
        head0_legal_q[wave] <= head1_valid_q[wave] ? head1_legal_q[wave] : land_legal;
      end
      if (load1[wave]) begin
        head1_dep_q[wave] <= taken[wave] ? land_dep1 : land_dep0;
        head1_legal_q[wave] <= land_legal;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head0_pending_q <= '0;
      head1_pending_q <= '0;
    end else begin
      for (int wave = 0; wave < WAVES; wave++) begin
        logic [1:0] land_pending;
        land_pending = refill_hot_q[wave] ? ram_pending : arrival_pending;
        if (load0[wave]) begin
          head0_pending_q[wave] <= (head1_valid_q[wave] ? head1_pending_q[wave] : land_pending) & ~pending_written;
        end else begin
          head0_pending_q[wave] <= head0_pending_q[wave] & ~pending_written;
        end
        if (load1[wave]) begin
          head1_pending_q[wave] <= land_pending & ~pending_written;
        end else begin
          head1_pending_q[wave] <= head1_pending_q[wave] & ~pending_written;
        end
      end
    end
  end

  // heads, clock-gated
  for (genvar wave = 0; wave < WAVES; wave++) begin : g_head
    logic head0_clk;
    logic head1_clk;

    clock_gate u_head0_gate (
      .clk     (clk),
      .en      (load0[wave]),
      .test_en (scan_en),
      .gclk    (head0_clk)
    );

    clock_gate u_head1_gate (
      .clk     (clk),
      .en      (load1[wave]),
      .test_en (scan_en),
      .gclk    (head1_clk)
    );

    logic [127:0] head0_q;
    logic [127:0] head1_q;
    logic [127:0] land_word;

    assign land_word = refill_hot_q[wave] ? ram_data : capture_word;

    always_ff @(posedge head0_clk) begin
      head0_q <= head1_full_q[wave] ? head1[wave] : land_word;
    end

    always_ff @(posedge head1_clk) begin
      head1_q <= land_word;
    end

    assign head0[wave] = head0_q;
    assign head1[wave] = head1_q;
  end

  // sources for the readiness judged a cycle ahead
  function automatic logic [5:0] vector_sources(logic [127:0] word);
    logic [1:0] op_valid;
    logic [5:0] vector;
    op_valid[0] = word[XOP_LSB +: 6] != 6'd0;
    op_valid[1] = word[YOP_LSB +: 6] != 6'd0;
    for (int src = 0; src < 6; src++) begin
      vector[src] = op_valid[src / 3] && !word[XSRC_LSB + CODE_W*src + 5];
    end
    return vector;
  endfunction

  // landing pair sources, on each landing path
  always_comb begin
    logic [1:0] op_valid;
    op_valid[0] = capture_data_q[XOP_LSB +: 6] != 6'd0;
    op_valid[1] = capture_data_q[YOP_LSB +: 6] != 6'd0;
    land_vector[0] = vector_sources(ram_data);
    for (int src = 0; src < 6; src++) begin
      land_regs[0][src] = ram_data[XSRC_LSB + CODE_W*src +: 5];
      land_vector[1][src] = op_valid[src / 3] && capture_data_q[XSRC_LSB + SRC_W*src + 5 +: 2] == SRC_VREG;
      land_regs[1][src] = capture_data_q[XSRC_LSB + SRC_W*src +: 5];
    end
  end

  always_comb begin
    for (int wave = 0; wave < WAVES; wave++) begin
      stay_vector[wave] = vector_sources(head0[wave]);
      take_vector[wave] = vector_sources(head1[wave]);
      for (int src = 0; src < 6; src++) begin
        stay_regs[wave][src] = head0[wave][XSRC_LSB + CODE_W*src +: 5];
        take_regs[wave][src] = head1[wave][XSRC_LSB + CODE_W*src +: 5];
      end
    end
    land_wave[0] = refill_hot_q;
    land_wave[1] = capture_hot_q & ~refill_hot_q;
    land_dep[0] = ram_dep0;
    land_dep[1] = arrival_dep0;
    for (int path = 0; path < 2; path++) begin
      for (int late = 0; late < 2; late++) begin
        land_forwards[path][late] = (forward_wave[late] & land_wave[path]) != '0 && land_covered[path][late];
      end
    end
  end

  assign stay_full = head0_steer_q;
  assign take_full = head1_steer_q;

  // a wave that gets a head after being empty
  assign head_new = (refill_hot_q | bypass_free) & ~head0_valid_q;
  assign head_refilled = refill_hot_q & ~head0_valid_q;
  assign head_valid = head0_valid_q;

  always_comb begin
    for (int wave = 0; wave < WAVES; wave++) begin
      head_pair[wave] = unpack(head0[wave]);
    end
  end
  assign head_dep = head0_dep_q;

  always_comb begin
    for (int wave = 0; wave < WAVES; wave++) begin
      head_pending[wave] = head0_pending_q[wave] != 2'd0;
    end
  end

  // selected pair, still packed
  always_comb begin
    logic [127:0] word;
    word = '0;
    select_legal = 1'b0;
    select_ops = '0;
    for (int wave = 0; wave < WAVES; wave++) begin
      logic [1:0] ops;
      ops[0] = head0[wave][XOP_LSB +: 6] != 6'd0;
      ops[1] = head0[wave][YOP_LSB +: 6] != 6'd0;
      word = word | ({128{grant[wave]}} & head0[wave]);
      select_legal = select_legal | (grant[wave] && head0_legal_q[wave]);
      select_ops = select_ops | ({2{grant[wave]}} & ops);
    end
    select_word = word;
  end

  // checks
  assert property (@(posedge clk) disable iff (!rst_n || test_mode) !(capture_valid_q && arrival_count[7]));

  for (genvar wave = 0; wave < WAVES; wave++) begin : g_check
    assert property (@(posedge clk) disable iff (!rst_n || test_mode) stored_q[wave] == (write_ptr_q[wave] != read_ptr_q[wave]));
    assert property (@(posedge clk) disable iff (!rst_n || test_mode)
      {2'd0, write_ptr_q[wave] - read_ptr_q[wave]} + {4'd0, head0_valid_q[wave]} + {4'd0, head1_valid_q[wave]}
      + {4'd0, refill_hot_q[wave]} <= 6'd8);
    assert property (@(posedge clk) disable iff (!rst_n || test_mode)
      !(refill_hot_q[wave] && head0_valid_q[wave] && head1_valid_q[wave] && !taken[wave]));
    assert property (@(posedge clk) disable iff (!rst_n || test_mode) !(head1_valid_q[wave] && !head0_valid_q[wave]));
    assert property (@(posedge clk) disable iff (!rst_n || test_mode)
      !head0_valid_q[wave] || oldest_rank_q[wave] == rank_q[wave][oldest_ptr_q[wave]]);
    assert property (@(posedge clk) disable iff (!rst_n || test_mode)
      !head1_valid_q[wave] || second_rank_q[wave] == rank_q[wave][oldest_ptr_q[wave] + 3'd1]);
  end

endmodule
