package pair_stream_pkg;
  timeunit 1ns;
  timeprecision 1ps;
  import seafarer_tb_pkg::*;

  class pair_stream;
    logic [63:0] state;
    int recent [WAVES][$];
    item_t items [$];

    function new(input logic [63:0] seed);
      state = seed == 64'd0 ? 64'd1 : seed;
    endfunction

    function logic [31:0] next();
      return draw(state);
    endfunction

    function int below(input int limit);
      return draw_below(state, limit);
    endfunction

    // building blocks
    function pair_t blank();
      pair_t pair;
      pair = '0;
      pair.exec = '1;
      pair.scalar = next();
      return pair;
    endfunction

    function void set_x(inout pair_t pair, input logic [6:0] source0, input logic [6:0] source1,
                        input logic [6:0] source2, input int dst);
      pair.xsrc0 = source0;
      pair.xsrc1 = source1;
      pair.xsrc2 = source2;
      pair.xdst = 5'(dst);
      pair.xop = make_op(source0, source1, source2, 3'(next()));
    endfunction

    function void set_y(inout pair_t pair, input logic [6:0] source0, input logic [6:0] source1,
                        input logic [6:0] source2, input int dst);
      pair.ysrc0 = source0;
      pair.ysrc1 = source1;
      pair.ysrc2 = source2;
      pair.ydst = 5'(dst);
      pair.yop = make_op(source0, source1, source2, 3'(next()));
    endfunction

    function logic [31:0] mask(input int full_percent);
      logic [31:0] value;
      if (below(100) < full_percent) return '1;
      value = next();
      return value == '0 ? 32'h1 : value;
    endfunction

    function logic [1023:0] lanes();
      logic [1023:0] data;
      for (int lane = 0; lane < WAVE_LANES; lane++) data[32*lane +: 32] = next();
      return data;
    endfunction

    function void add(input int wave, input pair_t pair, input bit timed = 1'b0);
      item_t item;
      item.wave = wave;
      item.kind = ITEM_PAIR;
      item.pair = pair;
      item.timed = timed;
      item.load_reg = '0;
      item.load_mask = '0;
      item.load_data = '0;
      item.serial = 0;
      items.push_back(item);
      if (pair.xop != 6'd0) recent[wave].push_back(int'(pair.xdst));
      if (pair.yop != 6'd0) recent[wave].push_back(int'(pair.ydst));
      while (recent[wave].size() > 32) void'(recent[wave].pop_front());
    endfunction

    function void add_load(input int wave, input int register_index, input logic [31:0] lane_mask);
      item_t item;
      item.wave = wave;
      item.kind = ITEM_LOAD;
      item.pair = '0;
      item.timed = 1'b0;
      item.load_reg = 5'(register_index);
      item.load_mask = lane_mask;
      item.load_data = lanes();
      item.serial = 0;
      items.push_back(item);
    endfunction

    // Each draw is a statement of its own, because the order in which a simulator evaluates the arguments
    // of one call is not defined and both simulators must draw the same stream.
    function void random_load(input int wave, input int full_percent);
      int register_index;
      logic [31:0] lane_mask;
      register_index = below(VREGS);
      lane_mask = mask(full_percent);
      add_load(wave, register_index, lane_mask);
    endfunction

    // every register written by scalar-only ops
    function void init_wave(input int wave);
      for (int index = 0; index < VREGS / 2; index++) begin
        pair_t pair;
        pair = blank();
        set_x(pair, scalar_source(), scalar_source(), scalar_source(), 2 * index);
        set_y(pair, scalar_source(), scalar_source(), scalar_source(), 2 * index + 1);
        add(wave, pair);
      end
    endfunction

    function void init_waves(input logic [WAVES-1:0] waves);
      for (int wave = 0; wave < WAVES; wave++) begin
        if (waves[wave]) init_wave(wave);
      end
    endfunction

    // every register read back, four to a pair
    function void sweep(input logic [WAVES-1:0] waves);
      for (int wave = 0; wave < WAVES; wave++) begin
        if (!waves[wave]) continue;
        for (int group = 0; group < VREGS / 4; group++) begin
          pair_t pair;
          pair = blank();
          set_x(pair, vector_source(4 * group), vector_source(4 * group + 1), vector_source(4 * group + 2), 4 * group);
          set_y(pair, vector_source(4 * group + 3), scalar_source(), no_source(), 4 * group + 1);
          add(wave, pair);
        end
      end
    endfunction

    // sources avoid the destinations of the wave's last `window` pairs
    function pair_t random_pair(input int wave, input int window, input bit same_bank, input bit legal);
      pair_t pair;
      logic [31:0] blocked;
      int chosen [BANKS];
      logic [6:0] sources [6];
      int shape;
      int xdst;
      int ydst;

      pair = blank();
      blocked = '0;
      for (int back = 0; back < 2 * window && back < recent[wave].size(); back++) begin
        blocked[recent[wave][recent[wave].size() - 1 - back]] = 1'b1;
      end
      for (int bank = 0; bank < BANKS; bank++) begin
        chosen[bank] = -1;
        for (int attempt = 0; attempt < 8 && chosen[bank] < 0; attempt++) begin
          int register_index;
          register_index = bank + 4 * below(8);
          if (!blocked[register_index]) chosen[bank] = register_index;
        end
      end
      for (int slot = 0; slot < 6; slot++) begin
        int roll;
        int bank;
        int register_index;
        roll = below(100);
        bank = below(BANKS);
        register_index = legal ? chosen[bank] : bank + 4 * below(8);
        if (roll < 55 && register_index >= 0) sources[slot] = vector_source(register_index);
        else if (roll < 80) sources[slot] = scalar_source();
        else if (roll < 95) sources[slot] = no_source();
        else sources[slot] = {KIND_SPARE, 5'(next())};
      end

      xdst = below(VREGS);
      if (same_bank) ydst = (xdst + 4 * (1 + below(7))) % VREGS;
      else ydst = (xdst + 1 + below(VREGS - 1)) % VREGS;
      shape = below(10);
      if (shape != 1) set_x(pair, sources[0], sources[1], sources[2], xdst);
      if (shape != 0) set_y(pair, sources[3], sources[4], sources[5], ydst);
      pair.exec = mask(70);
      return pair;
    endfunction

    function void random_pairs(input logic [WAVES-1:0] waves, input int count, input int window, input bit same_bank,
                               input bit legal);
      int wave;
      wave = 0;
      for (int index = 0; index < count; index++) begin
        while (!waves[wave]) wave = (wave + 1) % WAVES;
        add(wave, random_pair(wave, window, same_bank, legal));
        wave = (wave + 1) % WAVES;
      end
    endfunction

    // the second pair waits six cycles for the first one's result, so everything queued behind it is
    // sitting at the heads when it goes and the issue cycles that follow depend on the rules alone.
    function void blockers(input int wave, input int first_bank, input int second_bank);
      pair_t pair;
      int held;
      held = 16 + 4 * below(4) + first_bank;
      pair = blank();
      set_x(pair, scalar_source(), scalar_source(), scalar_source(), held);
      add(wave, pair);
      pair = blank();
      set_x(pair, vector_source(held), scalar_source(), no_source(), 16 + 4 * below(4) + second_bank);
      add(wave, pair, 1'b1);
    endfunction

    // sources in v0..v15, destinations in v16..v31
    function pair_t split_case(input int number);
      pair_t pair;
      int xdst;
      int ydst;
      pair = blank();
      xdst = 16 + below(16);
      ydst = 16 + (xdst - 16 + 1 + below(15)) % 16;
      case (number)
        0: begin
          set_x(pair, vector_source(0), scalar_source(), no_source(), xdst);
          set_y(pair, vector_source(4), scalar_source(), no_source(), ydst);
        end
        1: begin
          set_x(pair, vector_source(0), vector_source(4), scalar_source(), xdst);
          set_y(pair, vector_source(1), no_source(), no_source(), ydst);
        end
        2: begin
          set_x(pair, vector_source(0), vector_source(4), vector_source(8), xdst);
          set_y(pair, vector_source(5), scalar_source(), no_source(), ydst);
        end
        3: begin
          set_x(pair, vector_source(1), scalar_source(), no_source(), xdst);
          set_y(pair, vector_source(2), vector_source(6), no_source(), ydst);
        end
        4: set_x(pair, vector_source(3), vector_source(7), vector_source(11), xdst);
        5: set_y(pair, vector_source(2), vector_source(6), scalar_source(), ydst);
        6: begin
          set_x(pair, vector_source(0), vector_source(0), scalar_source(), xdst);
          set_y(pair, vector_source(0), no_source(), no_source(), ydst);
        end
        7: begin
          set_x(pair, vector_source(0), vector_source(1), vector_source(2), xdst);
          set_y(pair, vector_source(3), scalar_source(), vector_source(1), ydst);
        end
        8: begin
          set_x(pair, {KIND_SPARE, 5'd4}, vector_source(0), scalar_source(), xdst);
          set_y(pair, vector_source(1), {KIND_SPARE, 5'd8}, no_source(), ydst);
        end
        9: begin
          set_x(pair, vector_source(0), vector_source(4), vector_source(8), xdst);
          set_y(pair, vector_source(12), vector_source(0), vector_source(4), ydst);
        end
        10: begin
          set_x(pair, vector_source(1), vector_source(5), scalar_source(), xdst);
          set_y(pair, vector_source(9), vector_source(13), no_source(), ydst);
        end
        default: set_x(pair, vector_source(2), scalar_source(), vector_source(6), xdst);
      endcase
      pair.exec = mask(60);
      return pair;
    endfunction

    // split Y reading its own X's destination, then a forwarded result
    function void split_reader_case(input int wave, input bit nested);
      pair_t pair;
      blockers(wave, 1, 2);
      pair = blank();
      set_x(pair, scalar_source(), scalar_source(), scalar_source(), 18);
      pair.exec = nested ? 32'hFFFF_FFFF : 32'h0F0F_F0F0;
      add(wave, pair, 1'b1);
      pair = blank();
      set_x(pair, vector_source(0), scalar_source(), no_source(), 17);
      set_y(pair, vector_source(4), vector_source(17), no_source(), 19);
      add(wave, pair, 1'b1);
      pair = blank();
      set_x(pair, vector_source(1), no_source(), no_source(), 20);
      set_y(pair, vector_source(5), vector_source(18), scalar_source(), 21);
      pair.exec = nested ? 32'h00FF_FF00 : 32'hFFFF_0000;
      add(wave, pair, 1'b1);
    endfunction

    // producer P, then fillers worth filler_cycles crossbar cycles, then dependent D. Relation of D's mask to
    // P's is 0 equal, 1 nested, 2 disjoint or 3 wider. Nothing else writes P's banks, so P's write lands in W.
    function void forward_case(input int wave, input int filler_cycles, input int relation, input bit split_producer,
                               input bit dependent_y);
      pair_t pair;
      int producer_bank;
      int second_bank;
      int filler_bank [2];
      int producer_dst;
      int second_dst;
      logic [31:0] producer_mask;
      logic [31:0] dependent_mask;
      int remaining;

      producer_bank = below(BANKS);
      second_bank = (producer_bank + 1 + below(3)) % BANKS;
      filler_bank[0] = -1;
      filler_bank[1] = -1;
      for (int bank = 0; bank < BANKS; bank++) begin
        if (bank == producer_bank || bank == second_bank) continue;
        if (filler_bank[0] < 0) filler_bank[0] = bank;
        else filler_bank[1] = bank;
      end
      producer_dst = 16 + 4 * below(4) + producer_bank;
      second_dst = 16 + 4 * below(4) + second_bank;

      producer_mask = next();
      producer_mask[1:0] = 2'b11;
      producer_mask[31] = 1'b0;
      case (relation)
        0: dependent_mask = producer_mask;
        1: begin
          dependent_mask = producer_mask & next();
          dependent_mask[1:0] = 2'b10;
        end
        2: begin
          dependent_mask = ~producer_mask & next();
          dependent_mask[31] = 1'b1;
        end
        default: begin
          dependent_mask = producer_mask | next();
          dependent_mask[31] = 1'b1;
        end
      endcase

      blockers(wave, filler_bank[0], filler_bank[1]);

      pair = blank();
      if (split_producer) begin
        int row;
        row = below(4);
        set_x(pair, vector_source(4 * row), scalar_source(), no_source(), producer_dst);
        set_y(pair, vector_source(4 * ((row + 1) % 4)), scalar_source(), scalar_source(), second_dst);
      end
      else begin
        set_x(pair, vector_source(below(16)), scalar_source(), scalar_source(), producer_dst);
      end
      pair.exec = producer_mask;
      add(wave, pair, 1'b1);

      remaining = filler_cycles;
      while (remaining > 0) begin
        int reads;
        int bank;
        reads = remaining > 3 ? 3 : remaining;
        bank = filler_bank[below(2)];
        pair = blank();
        set_x(pair, vector_source(bank), reads > 1 ? vector_source(bank + 4) : scalar_source(),
              reads > 2 ? vector_source(bank + 8) : no_source(), 16 + 4 * below(4) + filler_bank[0]);
        add(wave, pair, 1'b1);
        remaining -= reads;
      end

      pair = blank();
      if (dependent_y) begin
        set_x(pair, scalar_source(), no_source(), scalar_source(), 16 + 4 * below(4) + filler_bank[0]);
        set_y(pair, vector_source(producer_dst), split_producer ? vector_source(second_dst) : scalar_source(),
              no_source(), 16 + 4 * below(4) + filler_bank[1]);
      end
      else begin
        set_x(pair, vector_source(producer_dst), split_producer ? vector_source(second_dst) : scalar_source(),
              scalar_source(), 16 + 4 * below(4) + filler_bank[1]);
      end
      pair.exec = dependent_mask;
      add(wave, pair, 1'b1);
    endfunction

    // the dependent also reads another register of the producer's bank. While the producer's result is a
    // forward input that register is the bank's only read and the pair leaves whole, and later it splits.
    // Shape 0 has both reads in X, 1 the forwarded source in X and the other in Y, 2 the reverse, and 3 the
    // other register in X and Y as well.
    function void forward_clash_case(input int wave, input int filler_cycles, input int relation, input int shape);
      pair_t pair;
      int producer_bank;
      int producer_dst;
      int other;
      int filler_bank [2];
      logic [31:0] producer_mask;
      logic [31:0] dependent_mask;
      logic [6:0] forwarded;

      producer_bank = below(BANKS);
      producer_dst = 16 + 4 * below(4) + producer_bank;
      other = 4 * below(4) + producer_bank;
      filler_bank[0] = (producer_bank + 1 + below(3)) % BANKS;
      filler_bank[1] = (filler_bank[0] + 1) % BANKS == producer_bank ? (filler_bank[0] + 2) % BANKS
                                                                       : (filler_bank[0] + 1) % BANKS;

      producer_mask = next() | 32'h8000_0003;
      case (relation)
        0: dependent_mask = producer_mask;
        1: dependent_mask = producer_mask & (next() | 32'h8000_0000);
        default: dependent_mask = ~producer_mask | 32'h0000_0001;
      endcase

      blockers(wave, filler_bank[0], filler_bank[1]);

      pair = blank();
      set_x(pair, vector_source(4 * below(4) + filler_bank[1]), scalar_source(), no_source(), producer_dst);
      pair.exec = producer_mask;
      add(wave, pair, 1'b1);

      for (int remaining = filler_cycles; remaining > 0; remaining -= 3) begin
        int bank;
        bank = filler_bank[below(2)];
        pair = blank();
        set_x(pair, vector_source(bank), remaining > 1 ? vector_source(bank + 4) : scalar_source(),
              remaining > 2 ? vector_source(bank + 8) : no_source(), 16 + 4 * below(4) + filler_bank[0]);
        add(wave, pair, 1'b1);
      end

      forwarded = vector_source(producer_dst);
      pair = blank();
      case (shape)
        0: set_x(pair, forwarded, vector_source(other), scalar_source(), 16 + 4 * below(4) + filler_bank[0]);
        1: begin
          set_x(pair, forwarded, scalar_source(), no_source(), 16 + 4 * below(4) + filler_bank[0]);
          set_y(pair, vector_source(other), no_source(), scalar_source(), 16 + 4 * below(4) + filler_bank[1]);
        end
        2: begin
          set_x(pair, scalar_source(), vector_source(other), no_source(), 16 + 4 * below(4) + filler_bank[0]);
          set_y(pair, forwarded, scalar_source(), no_source(), 16 + 4 * below(4) + filler_bank[1]);
        end
        default: begin
          set_x(pair, vector_source(other), forwarded, no_source(), 16 + 4 * below(4) + filler_bank[0]);
          set_y(pair, scalar_source(), vector_source(other), vector_source(filler_bank[1]),
                16 + 4 * below(4) + filler_bank[1]);
        end
      endcase
      pair.exec = dependent_mask;
      add(wave, pair, 1'b1);
    endfunction

    // an ordered sender sends pa, pb, a1, b1, a2 and b2 in turn. a1 and b1 read the results of pa and pb, so
    // they become ready a cycle apart, and the select must take b1 ahead of a2, which has just become the
    // head of its wave, and then a2 ahead of b2.
    function void order_group(input int first_wave, input int second_wave);
      pair_t pair;
      int produced [2];
      int waves [2];
      waves[0] = first_wave;
      waves[1] = second_wave;
      for (int side = 0; side < 2; side++) begin
        produced[side] = 16 + below(16);
        pair = blank();
        set_x(pair, scalar_source(), scalar_source(), no_source(), produced[side]);
        add(waves[side], pair);
      end
      for (int side = 0; side < 2; side++) begin
        pair = blank();
        set_x(pair, vector_source(produced[side]), scalar_source(), no_source(), 16 + below(16));
        add(waves[side], pair, 1'b1);
      end
      for (int side = 0; side < 2; side++) begin
        pair = blank();
        set_x(pair, scalar_source(), no_source(), scalar_source(), 16 + below(16));
        add(waves[side], pair, 1'b1);
      end
    endfunction

    // pairs of one wave back to back with a vector register in every source, so that each op is judged
    // with the wave's own ops in flight at every age. Whole pairs write bank 0 twice, which delays their
    // writes, and split pairs write banks 1 to 3 in turn, so that only whole pairs can meet the buffer-full
    // hold.
    function void dense_pairs(input int wave, input int count);
      for (int index = 0; index < count; index++) begin
        pair_t pair;
        int shape;
        int lanes [4];
        pair = blank();
        for (int bank = 0; bank < BANKS; bank++) lanes[bank] = bank + 4 * below(4);
        shape = below(4);
        case (shape)
          0: begin
            set_x(pair, vector_source(lanes[0]), vector_source(lanes[1]), vector_source(lanes[2]), 0);
            set_y(pair, vector_source(lanes[3]), vector_source(lanes[1]), vector_source(lanes[0]), 0);
          end
          1: begin
            set_x(pair, vector_source(lanes[0]), vector_source(lanes[1]), vector_source(lanes[2]), 0);
            set_y(pair, vector_source(lanes[3]), vector_source((lanes[1] + 4) % 16), vector_source(lanes[2]), 0);
          end
          2: begin
            set_x(pair, vector_source(lanes[1]), vector_source((lanes[1] + 4) % 16), vector_source(lanes[2]), 0);
            set_y(pair, vector_source(lanes[3]), vector_source(lanes[2]), vector_source(lanes[0]), 0);
          end
          default: begin
            set_x(pair, vector_source(lanes[2]), vector_source((lanes[2] + 4) % 16), vector_source((lanes[2] + 8) % 16),
                  0);
            set_y(pair, vector_source(lanes[0]), vector_source(lanes[1]), vector_source(lanes[3]), 0);
          end
        endcase
        if (shape == 0) begin
          pair.xdst = 5'(16 + 4 * below(4));
          pair.ydst = 5'(16 + (pair.xdst + 4 * (1 + below(3))) % 16);
        end
        else begin
          pair.xdst = 5'(17 + index % 3 + 4 * below(4));
          pair.ydst = 5'(17 + (index + 1) % 3 + 4 * below(4));
        end
        add(wave, pair, 1'b1);
      end
    endfunction

    // f waits for the result of o, so d is already the second head of its wave when f is taken. d reads the
    // register that p writes three pairs after o, whose result is then still two cycles from its first
    // forward cycle, so d must wait.
    function void busy_case(input int wave, input int register_index);
      pair_t pair;
      int other;
      other = (register_index + 8) % VREGS;
      pair = blank();
      set_x(pair, scalar_source(), scalar_source(), no_source(), other);
      add(wave, pair);
      for (int filler = 1; filler <= 2; filler++) begin
        pair = blank();
        set_x(pair, scalar_source(), no_source(), no_source(), (register_index + filler) % VREGS);
        add(wave, pair);
      end
      pair = blank();
      set_x(pair, scalar_source(), no_source(), scalar_source(), register_index);
      add(wave, pair);
      pair = blank();
      set_x(pair, vector_source(other), scalar_source(), no_source(), (register_index + 4) % VREGS);
      add(wave, pair);
      pair = blank();
      set_x(pair, vector_source(register_index), scalar_source(), no_source(), (register_index + 3) % VREGS);
      add(wave, pair);
    endfunction

    // p writes two registers of different banks, and two pairs read them in all six slots, the first from
    // the result registers in W and the second from the delayed registers in W+1. Forwarded sources read no
    // bank, so both pairs leave whole.
    function void forward_matrix(input int wave, input bit swap);
      pair_t pair;
      logic [6:0] first;
      logic [6:0] second;
      int bank;
      bank = below(BANKS);
      first = vector_source(16 + 4 * below(4) + bank);
      second = vector_source(16 + 4 * below(4) + (bank + 1) % BANKS);
      pair = blank();
      set_x(pair, scalar_source(), scalar_source(), scalar_source(), int'(first[4:0]));
      set_y(pair, scalar_source(), scalar_source(), no_source(), int'(second[4:0]));
      add(wave, pair);
      for (int reader = 0; reader < 2; reader++) begin
        logic [6:0] one;
        logic [6:0] other;
        one = (reader == 1) ^ swap ? second : first;
        other = (reader == 1) ^ swap ? first : second;
        pair = blank();
        set_x(pair, one, other, one, 16 + 4 * below(4) + (bank + 2) % BANKS);
        set_y(pair, other, one, other, 16 + 4 * below(4) + (bank + 3) % BANKS);
        add(wave, pair, 1'b1);
      end
    endfunction

    // six pairs with random destination banks, mostly two in one bank
    function void random_bank_writers(input int wave);
      int xbank [$];
      int ybank [$];
      for (int index = 0; index < 6; index++) begin
        xbank.push_back(below(BANKS));
        ybank.push_back(below(3) == 0 ? below(BANKS) : xbank[index]);
      end
      bank_writers(wave, xbank, ybank);
    endfunction

    // pair i writes xbank[i] and ybank[i]
    function void bank_writers(input int wave, input int xbank [$], input int ybank [$]);
      blockers(wave, 1, 2);
      for (int index = 0; index < xbank.size(); index++) begin
        pair_t pair;
        pair = blank();
        set_x(pair, scalar_source(), scalar_source(), scalar_source(), xbank[index] + 4 * ((2 * index) % 8));
        set_y(pair, scalar_source(), scalar_source(), no_source(), ybank[index] + 4 * ((2 * index + 1) % 8));
        add(wave, pair, 1'b1);
      end
    endfunction

    // each item goes at the earliest cycle the ordering rules allow
    function void load_cases(input int wave);
      pair_t pair;

      // read after write
      add_load(wave, 5, mask(50));
      pair = blank();
      set_x(pair, vector_source(5), scalar_source(), no_source(), 20);
      set_y(pair, vector_source(6), no_source(), no_source(), 21);
      add(wave, pair);

      // write after read
      pair = blank();
      set_x(pair, vector_source(6), vector_source(5), no_source(), 22);
      add(wave, pair);
      add_load(wave, 6, mask(50));

      // write after write, pair first
      pair = blank();
      set_x(pair, scalar_source(), scalar_source(), no_source(), 7);
      pair.exec = mask(30);
      add(wave, pair);
      add_load(wave, 7, mask(30));
      pair = blank();
      set_y(pair, vector_source(7), vector_source(6), no_source(), 23);
      add(wave, pair);

      // write after write, load first
      add_load(wave, 8, mask(30));
      pair = blank();
      set_x(pair, scalar_source(), no_source(), scalar_source(), 8);
      pair.exec = mask(30);
      add(wave, pair);
      pair = blank();
      set_x(pair, vector_source(8), vector_source(7), scalar_source(), 24);
      add(wave, pair);

      // a load, a pair that reads and rewrites it, a second load, a reader
      add_load(wave, 9, mask(50));
      pair = blank();
      set_x(pair, vector_source(9), scalar_source(), no_source(), 9);
      pair.exec = mask(30);
      add(wave, pair);
      add_load(wave, 9, mask(30));
      pair = blank();
      set_x(pair, vector_source(9), no_source(), no_source(), 25);
      add(wave, pair);

      // two loads of one register, written in arrival order
      add_load(wave, 11, mask(50));
      add_load(wave, 11, mask(50));
      pair = blank();
      set_x(pair, vector_source(11), no_source(), scalar_source(), 28);
      add(wave, pair);

      // two loads in one bank, read by one pair
      add_load(wave, 10, mask(50));
      add_load(wave, 14, mask(50));
      pair = blank();
      set_x(pair, vector_source(10), no_source(), no_source(), 26);
      set_y(pair, vector_source(14), no_source(), no_source(), 27);
      add(wave, pair);
    endfunction

    // loads, empty pairs and pairs at random
    function void random_loads_and_pairs(input int waves, input int count);
      for (int index = 0; index < count; index++) begin
        int wave;
        int roll;
        wave = below(waves);
        roll = below(100);
        if (roll < 25) random_load(wave, 60);
        else if (roll < 28) add(wave, blank());
        else add(wave, random_pair(wave, 0, 1'b0, below(2) == 0));
      end
    endfunction

    // X writes the given bank in every pair
    function void bank_stream(input int first_wave, input int count, input int bank);
      for (int index = 0; index < count; index++) begin
        pair_t pair;
        int other;
        pair = blank();
        set_x(pair, scalar_source(), scalar_source(), no_source(), bank + 4 * below(8));
        other = (bank + 1 + below(3)) % BANKS;
        set_y(pair, scalar_source(), no_source(), scalar_source(), other + 4 * below(8));
        add(first_wave + index % 8, pair);
      end
    endfunction

    // Three-cycle ops in a few waves keep the select idle while ready pairs of every wave queue up. No pair
    // waits for a source or for the write buffer, since other pairs write banks 0 and 1 once each.
    function void queued_pairs(input int count, input logic [WAVES-1:0] long_waves, input int long_percent);
      for (int index = 0; index < count; index++) begin
        pair_t pair;
        int wave;
        pair = blank();
        wave = below(WAVES);
        if (long_waves[wave] && below(100) < long_percent) begin
          int bank;
          bank = 2 + below(2);
          set_x(pair, vector_source(bank), vector_source(bank + 4), vector_source(bank + 8), 16 + 4 * below(4) + bank);
        end
        else begin
          set_x(pair, scalar_source(), scalar_source(), no_source(), 16 + 4 * below(4));
          set_y(pair, scalar_source(), no_source(), scalar_source(), 17 + 4 * below(4));
        end
        pair.exec = mask(70);
        add(wave, pair);
      end
    endfunction

    // Sent in order by an ordered sender: 64 three-cycle ops from the other half of the waves, then eight
    // pairs of each wave of this half, then 64 pairs from the other half. The three-cycle ops keep the
    // select slow, so the pairs of this half wait in the pair buffer while 64 younger pairs arrive, and
    // they must still be taken ahead of them.
    function void stamp_groups(input int half);
      for (int index = 0; index < 64; index++) begin
        pair_t pair;
        int bank;
        bank = 2 + below(2);
        pair = blank();
        set_x(pair, vector_source(bank), vector_source(bank + 4), vector_source(bank + 8), 16 + 4 * below(4) + bank);
        add(2 * (index % 8) + 1 - half, pair);
      end
      for (int index = 0; index < 64; index++) begin
        pair_t pair;
        pair = blank();
        set_x(pair, scalar_source(), scalar_source(), no_source(), 16 + 4 * below(4));
        set_y(pair, scalar_source(), no_source(), scalar_source(), 17 + 4 * below(4));
        add(2 * (index / 8) + half, pair);
      end
      for (int index = 0; index < 64; index++) begin
        pair_t pair;
        pair = blank();
        set_x(pair, scalar_source(), scalar_source(), no_source(), 16 + 4 * below(4));
        set_y(pair, scalar_source(), no_source(), scalar_source(), 17 + 4 * below(4));
        add(2 * below(8) + 1 - half, pair);
      end
    endfunction

    // ready at once and never held, since at one pair per cycle banks 0 and 1 take one write each
    function pair_t plain_pair();
      pair_t pair;
      pair = blank();
      set_x(pair, scalar_source(), scalar_source(), no_source(), 16 + 4 * below(4));
      set_y(pair, scalar_source(), no_source(), scalar_source(), 17 + 4 * below(4));
      pair.exec = mask(70);
      return pair;
    endfunction

    // Sent in order: three-cycle ops of the stall wave, which keep the select slow while the feed wave's
    // pairs pile up behind its two heads. The feed wave is then selected back to back and its refills
    // take the pair buffer in every cycle.
    function void feed_pairs(input int stall_wave, input int stall_ops, input int feed_wave, input int count);
      for (int index = 0; index < stall_ops; index++) begin
        pair_t pair;
        int bank;
        bank = 2 + below(2);
        pair = blank();
        set_x(pair, vector_source(bank), vector_source(bank + 4), vector_source(bank + 8), 16 + 4 * below(4) + bank);
        add(stall_wave, pair);
      end
      for (int index = 0; index < count; index++) add(feed_wave, plain_pair());
    endfunction

    // one pair for every dry wave in each round, each round in its own order, so that the pairs waiting
    // behind the heads of different waves interleave in age
    function void dry_rounds(input int waves [$], input int rounds);
      for (int round = 0; round < rounds; round++) begin
        int order [$];
        order = waves;
        for (int index = order.size() - 1; index > 0; index--) begin
          int other;
          int held;
          other = below(index + 1);
          held = order[index];
          order[index] = order[other];
          order[other] = held;
        end
        foreach (order[position]) add(order[position], plain_pair());
      end
    endfunction

    // Sent in order: three-cycle ops of the stall wave, then a plain pair, a three-cycle op and a plain pair
    // of the wave under test, which fill its two heads and leave one pair in the queue memory.
    function void refill_pairs(input int stall_wave, input int stall_ops, input int wave);
      pair_t pair;
      int bank;
      for (int index = 0; index < stall_ops; index++) begin
        bank = 2 + below(2);
        pair = blank();
        set_x(pair, vector_source(bank), vector_source(bank + 4), vector_source(bank + 8), 16 + 4 * below(4) + bank);
        add(stall_wave, pair);
      end
      add(wave, plain_pair());
      bank = 2 + below(2);
      pair = blank();
      set_x(pair, vector_source(bank), vector_source(bank + 4), vector_source(bank + 8), 16 + 4 * below(4) + bank);
      add(wave, pair);
      add(wave, plain_pair());
    endfunction

    // X and Y each read three registers of bank 0, so the pair holds stage D for six crossbar cycles. It
    // writes bank 3, which nothing reads.
    function pair_t long_pair();
      pair_t pair;
      int row;
      int other;
      pair = blank();
      row = below(8);
      other = (row + 1 + below(7)) % 8;
      set_x(pair, vector_source(0), vector_source(4), vector_source(8), 3 + 4 * row);
      set_y(pair, vector_source(12), vector_source(16), vector_source(20), 3 + 4 * other);
      return pair;
    endfunction

    // ready on arrival, one write each in banks 1 and 2, away from v2 and v6
    function pair_t quick_pair();
      pair_t pair;
      pair = blank();
      set_x(pair, scalar_source(), scalar_source(), no_source(), 1 + 4 * below(8));
      set_y(pair, scalar_source(), no_source(), scalar_source(), 10 + 4 * below(6));
      return pair;
    endfunction

    // Each pair reads the register that the one before it wrote, under an exec mask that does not lie
    // within the writer's, so it waits for the bank write.
    function void dependent_chain(input int wave, input int count);
      for (int index = 0; index < count; index++) begin
        pair_t pair;
        pair = blank();
        set_x(pair, vector_source(index % 2 == 0 ? 6 : 2), scalar_source(), no_source(), index % 2 == 0 ? 2 : 6);
        pair.exec = index % 2 == 0 ? 32'h0000_FFFF : 32'hFFFF_0000;
        add(wave, pair);
      end
    endfunction

    // X writes first or second of one bank and reads the other, the register its wave's previous pair wrote,
    // with third of the same bank and the scalar. The wave's first pair reads the scalar in its place.
    function pair_t forward_stream_pair(input int round, input int first, input int second, input int third);
      pair_t pair;
      pair = blank();
      set_x(pair, round == 0 ? scalar_source() : vector_source(round % 2 == 0 ? second : first),
            vector_source(third), scalar_source(), round % 2 == 0 ? first : second);
      return pair;
    endfunction

    // X and Y write two registers of one bank
    function pair_t bank_pair(input int bank, input int first, input int second);
      pair_t pair;
      pair = blank();
      set_x(pair, scalar_source(), scalar_source(), scalar_source(), bank + 4 * first);
      set_y(pair, scalar_source(), scalar_source(), no_source(), bank + 4 * second);
      return pair;
    endfunction

    // legal pairs without vector sources
    function void scalar_pairs(input int wave, input int count);
      for (int index = 0; index < count; index++) begin
        pair_t pair;
        pair = blank();
        set_x(pair, scalar_source(), no_source(), scalar_source(), 2 * below(16));
        set_y(pair, scalar_source(), scalar_source(), no_source(), 2 * below(16) + 1);
        add(wave, pair);
      end
    endfunction

  endclass

endpackage
