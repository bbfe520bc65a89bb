package reference_pkg;
  timeunit 1ns;
  timeprecision 1ps;
  import seafarer_tb_pkg::*;

  localparam int RING = 512;
  localparam int HISTORY = 64;
  localparam int WRITER_DEPTH = 8;
  localparam int UNKNOWN = -1;

  // cycles after which a write is surely closed: a result from its op's leave cycle, a load return from its
  // acceptance, which the eight-cycle hold bounds
  localparam int RESULT_SETTLED = FMA_LATENCY + 16;
  localparam int LOAD_SETTLED = 64;

  typedef struct {
    int order;
    bit load;
    int unsigned cycle;
    logic [31:0] mask;
  } writer_t;

  // what the south edge shows in one cycle
  typedef struct {
    logic [PARTS-1:0] xvalid;
    logic [PARTS-1:0] yvalid;
    logic [PARTS-1:0][5:0] xop;
    logic [PARTS-1:0][5:0] yop;
    logic [PARTS-1:0][3:0] wave;
    logic [PARTS-1:0][LANES-1:0] mask;
    logic [PARTS-1:0][5:0][SLOT_W-1:0] slot;
  } south_t;

  class reference_file;
    logic [31:0] register_data [WAVES][VREGS][WAVE_LANES];
    logic [31:0] register_known [WAVES][VREGS];
    int program_order [WAVES];
    writer_t writers [WAVES][VREGS][$];
    int writes_in_flight [WAVES][VREGS];
    int unsigned settled_after [WAVES][VREGS];
    bit retain;

    pair_t record_pair [RING];
    int record_wave [RING];
    int record_order [RING];
    bit record_timed [RING];
    int unsigned record_sent [RING];
    logic [31:0] record_expect [RING][6][WAVE_LANES];
    logic [31:0] record_known [RING][6];
    bit record_x_left [RING];
    bit record_y_left [RING];
    int record_cycles [RING][2];
    int unsigned record_x_cycle [RING];
    int unsigned record_y_cycle [RING];
    bit record_split_all [RING];
    bit record_mode_known [RING];
    bit record_in_order [RING];
    bit record_in_case [RING];
    int record_case_rank [RING];
    int unsigned record_serial [RING];
    int wave_queue [WAVES][$];
    int next_record;

    int unsigned cycle;
    int unsigned last_event;
    bit split_open;
    int split_record;
    int pending_results [HISTORY][BANKS];
    int arrivals_now [BANKS];

    bit split_all;
    bit no_forward;
    bit mode_known;
    bit trace;
    bit arrival_order;
    int unsigned serial_sent;
    int in_order [$];
    int wave_selected [WAVES];
    bit order_case;
    int case_order [$];
    int case_selects [WAVES][$];
    int case_sent [WAVES];
    int case_checked;
    bit case_readiness;

    // select of every pair, by the serial of its arrival
    int log_selected [int];
    int log_left [int];
    int log_sent [int];
    int log_wave [int];
    bit log_whole [int];
    int log_done [int];

    int errors;
    int pairs_recorded;
    int empty_pairs;
    int loads_recorded;
    int pairs_completed;
    int expected_splits;
    int expected_forwards;
    int freed_by_forward;
    int ops_checked;
    int timed_checked;
    int hold_cycles;
    int predicted_hold;
    int lanes_checked;
    int unsigned completion_cycle [$];

    function new();
      cycle = 0;
      errors = 0;
      next_record = 0;
      split_all = 1'b0;
      no_forward = 1'b0;
      mode_known = 1'b1;
      trace = 1'b0;
      retain = 1'b1;
      arrival_order = 1'b0;
      order_case = 1'b0;
      case_checked = 0;
      case_readiness = 1'b0;
      serial_sent = 0;
      ops_checked = 0;
      timed_checked = 0;
      hold_cycles = 0;
      lanes_checked = 0;
      for (int wave = 0; wave < WAVES; wave++) begin
        for (int register_index = 0; register_index < VREGS; register_index++) begin
          for (int lane = 0; lane < WAVE_LANES; lane++) register_data[wave][register_index][lane] = '0;
          register_known[wave][register_index] = '0;
          writes_in_flight[wave][register_index] = 0;
          settled_after[wave][register_index] = 0;
        end
      end
      forget_all();
    endfunction

    function void fail(input string text);
      errors++;
      if (errors <= 30) $display("[%0t] cycle %0d: %s", $realtime, cycle, text);
    endfunction

    // a core reset discards every pair and load return in flight. The banks keep each register whose last
    // write had closed, unless test mode has been through them.
    function void forget_all();
      for (int wave = 0; wave < WAVES; wave++) begin
        wave_queue[wave].delete();
        program_order[wave] = 0;
        for (int register_index = 0; register_index < VREGS; register_index++) begin
          if (!retain || writes_in_flight[wave][register_index] != 0
              || cycle < settled_after[wave][register_index]) begin
            register_known[wave][register_index] = '0;
          end
          writes_in_flight[wave][register_index] = 0;
          settled_after[wave][register_index] = 0;
          writers[wave][register_index].delete();
        end
      end
      for (int index = 0; index < HISTORY; index++) begin
        for (int bank = 0; bank < BANKS; bank++) pending_results[index][bank] = 0;
      end
      for (int bank = 0; bank < BANKS; bank++) arrivals_now[bank] = 0;
      in_order.delete();
      for (int wave = 0; wave < WAVES; wave++) wave_selected[wave] = -1000;
      split_open = 1'b0;
      split_record = 0;
      last_event = 0;
      pairs_recorded = 0;
      empty_pairs = 0;
      loads_recorded = 0;
      pairs_completed = 0;
      expected_splits = 0;
      expected_forwards = 0;
      freed_by_forward = 0;
      completion_cycle.delete();
    endfunction

    // a mode changing under pairs in flight leaves their split open
    function void set_mode(input logic [31:0] mode, input bit known);
      split_all = mode[MODE_SPLIT_ALL];
      no_forward = mode[MODE_NO_FORWARD];
      mode_known = known;
      if (!known) begin
        for (int wave = 0; wave < WAVES; wave++) begin
          for (int position = 0; position < wave_queue[wave].size(); position++) begin
            record_mode_known[wave_queue[wave][position]] = 1'b0;
          end
        end
      end
    endfunction

    // While every pair is ready and no hold can occur, the select takes the head that arrived first.
    function void check_arrival_order(input bit enable);
      arrival_order = enable;
      in_order.delete();
    endfunction

    // Every pair sent while the order case is open is ready and never held, and nothing older is left in the
    // block, so the select must take them in the order in which they were sent whenever the older pair is
    // at its head. A pair is taken to be at its head four cycles after it was sent and two cycles after the
    // select of the pair two places ahead of it in its wave, since that select addressed its refill.
    function void open_order_case(input bit readiness = 1'b0);
      order_case = 1'b1;
      case_readiness = readiness;
      case_order.delete();
      for (int wave = 0; wave < WAVES; wave++) begin
        case_selects[wave].delete();
        case_sent[wave] = 0;
      end
    endfunction

    function void close_order_case();
      order_case = 1'b0;
      if (case_order.size() != 0) begin
        fail($sformatf("%0d pairs of the order case were never selected, the first of wave %0d sent in %0d",
                       case_order.size(), record_wave[case_order[0]], record_sent[case_order[0]]));
      end
      case_order.delete();
    endfunction

    // first cycle in which a pair of the case is surely at its head, or UNKNOWN while the pair two places
    // ahead of it has not been selected
    function int case_head_cycle(input int index);
      int wave;
      int rank;
      int head;
      wave = record_wave[index];
      rank = record_case_rank[index];
      head = int'(record_sent[index]) + 4;
      if (rank >= 2) begin
        if (case_selects[wave].size() < rank - 1) return UNKNOWN;
        if (case_selects[wave][rank - 2] + 2 > head) head = case_selects[wave][rank - 2] + 2;
      end
      return head;
    endfunction

    // First cycle in which stage S may select the pair as far as its sources go, its crossbar cycle being four
    // cycles later. Every older pair of its wave must have left, so that all its writers are known. The bank
    // path is taken to follow the forward window at once, which holds where no bank write is delayed.
    function int ready_select(input int index);
      int wave;
      int latest;
      pair_t pair;
      wave = record_wave[index];
      if (wave_queue[wave].size() == 0 || wave_queue[wave][0] != index) return UNKNOWN;
      pair = record_pair[index];
      latest = 0;
      for (int slot = 0; slot < 6; slot++) begin
        logic [6:0] source;
        bit forwardable;
        int unsigned result_cycle;
        int ready;
        if (op_of(pair, slot / 3) == 6'd0) continue;
        source = source_of(pair, slot);
        if (!is_vector(source)) continue;
        ready = ready_cycle(index, source, forwardable, result_cycle);
        if (ready == UNKNOWN) return UNKNOWN;
        if (ready - 4 > latest) latest = ready - 4;
      end
      return latest;
    endfunction

    // The oldest pair left is selected at the latest once it is at its head and stage S can select again,
    // which is four cycles before the previous op leaves.
    function void check_case_select(input int index, input int selected);
      int wave;
      int position;
      int latest;
      wave = record_wave[index];
      position = -1;
      foreach (case_order[entry]) begin
        if (case_order[entry] == index) position = entry;
      end
      if (position < 0) begin
        fail($sformatf("wave %0d pair of the order case sent in %0d selected twice", wave, record_sent[index]));
        return;
      end
      for (int entry = 0; entry < position; entry++) begin
        int older;
        int head;
        older = case_order[entry];
        head = case_head_cycle(older);
        if (case_readiness && head != UNKNOWN) begin
          int rank;
          int ready;
          rank = record_case_rank[older];
          ready = ready_select(older);
          if (rank >= 1 && (case_selects[record_wave[older]].size() < rank
                            || case_selects[record_wave[older]][rank - 1] >= selected)) head = UNKNOWN;
          else if (ready == UNKNOWN) head = UNKNOWN;
          else if (ready > head) head = ready;
          if (head != UNKNOWN && head <= selected) begin
            fail($sformatf("wave %0d pair sent in %0d was selected in %0d while wave %0d's older pair sent in %0d %s %0d %s",
                           wave, record_sent[index], selected, record_wave[older], record_sent[older],
                           "was ready at its head from", head, "(Interface, Order: the oldest ready head is selected)"));
            break;
          end
          continue;
        end
        if (head != UNKNOWN && head <= selected) begin
          fail($sformatf({"wave %0d pair sent in %0d was selected in %0d ahead of wave %0d's pair sent in %0d, ",
                          "at its head from %0d"}, wave, record_sent[index], selected, record_wave[older],
                         record_sent[older], head));
          break;
        end
      end
      if (position == 0) begin
        latest = case_head_cycle(index);
        if (case_readiness && latest != UNKNOWN) begin
          int ready;
          ready = ready_select(index);
          if (ready == UNKNOWN) latest = UNKNOWN;
          else if (ready > latest) latest = ready;
        end
        if (latest != UNKNOWN && int'(last_event) - 4 > latest) latest = int'(last_event) - 4;
        if (latest != UNKNOWN && selected > latest) begin
          string rule;
          rule = "";
          if (case_readiness) rule = " (Interface, Order: the oldest ready head is selected)";
          fail($sformatf("wave %0d pair sent in %0d was selected in %0d, and the select rules give %0d at the latest%s",
                         wave, record_sent[index], selected, latest, rule));
        end
      end
      if (trace) begin
        $display("[%0t] cycle %0d: order case, wave %0d pair sent in %0d selected in %0d, at its head from %0d",
                 $realtime, cycle, wave, record_sent[index], selected, case_head_cycle(index));
      end
      case_order.delete(position);
      case_selects[wave].push_back(selected);
      case_checked++;
    endfunction

    function bit idle();
      for (int wave = 0; wave < WAVES; wave++) begin
        if (wave_queue[wave].size() != 0) return 1'b0;
      end
      return 1'b1;
    endfunction

    function int outstanding(input int wave);
      return wave_queue[wave].size();
    endfunction

    // pairs finished per cycle between two completions, counted from the last reset
    function real rate(input int first, input int last);
      if (last <= first || last >= completion_cycle.size()) return 0.0;
      return real'(last - first) / real'(completion_cycle[last] - completion_cycle[first]);
    endfunction

    // writers
    function int youngest_writer(input int wave, input int register_index, input int order);
      int found;
      found = UNKNOWN;
      for (int index = 0; index < writers[wave][register_index].size(); index++) begin
        if (writers[wave][register_index][index].order < order) found = index;
      end
      return found;
    endfunction

    function void add_writer(input int wave, input int register_index, input writer_t writer);
      int position;
      position = writers[wave][register_index].size();
      while (position > 0 && writers[wave][register_index][position - 1].order > writer.order) position--;
      writers[wave][register_index].insert(position, writer);
      if (writers[wave][register_index].size() > WRITER_DEPTH) void'(writers[wave][register_index].pop_front());
    endfunction

    // sent
    function void record_sent_pair(input int wave, input pair_t pair, input bit timed);
      int index;
      logic [31:0] result [2][WAVE_LANES];
      logic [31:0] result_known [2];

      if (pair.xop == 6'd0 && pair.yop == 6'd0) begin
        empty_pairs++;
        return;
      end
      if (pair.xop != 6'd0 && pair.yop != 6'd0 && pair.xdst == pair.ydst) begin
        fail("bench sent a pair whose X and Y write one register");
      end
      index = next_record;
      next_record = (next_record + 1) % RING;
      record_pair[index] = pair;
      record_wave[index] = wave;
      program_order[wave]++;
      record_order[index] = program_order[wave];
      record_timed[index] = timed;
      record_sent[index] = cycle;
      record_x_left[index] = 1'b0;
      record_y_left[index] = 1'b0;
      record_split_all[index] = split_all;
      record_mode_known[index] = mode_known;
      record_in_order[index] = arrival_order;
      record_in_case[index] = order_case;
      record_serial[index] = serial_sent;
      log_sent[serial_sent] = int'(cycle);
      log_wave[serial_sent] = wave;
      serial_sent++;
      if (arrival_order) in_order.push_back(index);
      if (order_case) begin
        case_order.push_back(index);
        record_case_rank[index] = case_sent[wave];
        case_sent[wave]++;
      end

      for (int slot = 0; slot < 6; slot++) begin
        logic [6:0] source;
        source = source_of(pair, slot);
        record_known[index][slot] = '0;
        for (int lane = 0; lane < WAVE_LANES; lane++) record_expect[index][slot][lane] = '0;
        if (op_of(pair, slot / 3) == 6'd0) continue;
        if (source[6:5] == KIND_VREG) begin
          record_known[index][slot] = register_known[wave][source[4:0]];
          for (int lane = 0; lane < WAVE_LANES; lane++) begin
            record_expect[index][slot][lane] = register_data[wave][source[4:0]][lane];
          end
        end
        else if (source[6:5] == KIND_SCALAR) begin
          record_known[index][slot] = '1;
          for (int lane = 0; lane < WAVE_LANES; lane++) record_expect[index][slot][lane] = pair.scalar;
        end
      end

      // both ops read the state from before the pair
      for (int side = 0; side < 2; side++) begin
        logic [5:0] op;
        op = op_of(pair, side);
        result_known[side] = pair.exec;
        for (int operand = 0; operand < 3; operand++) begin
          if (op[operand]) result_known[side] &= record_known[index][3 * side + operand];
        end
        for (int lane = 0; lane < WAVE_LANES; lane++) begin
          result[side][lane] = fma_lane(op, record_expect[index][3 * side][lane],
                                        record_expect[index][3 * side + 1][lane],
                                        record_expect[index][3 * side + 2][lane], lane);
        end
      end
      for (int side = 0; side < 2; side++) begin
        logic [4:0] register_index;
        if (op_of(pair, side) == 6'd0) continue;
        register_index = dst_of(pair, side);
        writes_in_flight[wave][register_index]++;
        for (int lane = 0; lane < WAVE_LANES; lane++) begin
          if (pair.exec[lane]) begin
            register_data[wave][register_index][lane] = result[side][lane];
            register_known[wave][register_index][lane] = result_known[side][lane];
          end
        end
      end

      wave_queue[wave].push_back(index);
      pairs_recorded++;
    endfunction

    function void record_sent_load(input int wave, input int register_index, input logic [31:0] mask,
                                   input logic [1023:0] data);
      writer_t writer;
      program_order[wave]++;
      for (int lane = 0; lane < WAVE_LANES; lane++) begin
        if (mask[lane]) begin
          register_data[wave][register_index][lane] = data[32*lane +: 32];
          register_known[wave][register_index][lane] = 1'b1;
        end
      end
      writer.order = program_order[wave];
      writer.load = 1'b1;
      writer.cycle = cycle;
      writer.mask = mask;
      add_writer(wave, register_index, writer);
      if (cycle + LOAD_SETTLED > settled_after[wave][register_index]) begin
        settled_after[wave][register_index] = cycle + LOAD_SETTLED;
      end
      loads_recorded++;
    endfunction

    // earliest ready crossbar cycle, UNKNOWN behind a load return
    function int ready_cycle(input int index, input logic [6:0] source, output bit forwardable,
                             output int unsigned result_cycle);
      int wave;
      int found;
      writer_t writer;
      wave = record_wave[index];
      forwardable = 1'b0;
      result_cycle = 0;
      found = youngest_writer(wave, int'(source[4:0]), record_order[index]);
      if (found == UNKNOWN) return 0;
      writer = writers[wave][source[4:0]][found];
      if (writer.load) return UNKNOWN;
      result_cycle = writer.cycle + FMA_LATENCY;
      forwardable = (record_pair[index].exec & ~writer.mask) == '0
                    && !(mode_known && no_forward);
      return forwardable ? int'(result_cycle) : int'(result_cycle) + 2;
    endfunction

    // a source that is a forward input in the crossbar cycle reads no bank
    function bit forwarded_at(input int index, input logic [6:0] source, input int crossbar_cycle);
      bit forwardable;
      int unsigned result_cycle;
      void'(ready_cycle(index, source, forwardable, result_cycle));
      return forwardable && (crossbar_cycle == int'(result_cycle) || crossbar_cycle == int'(result_cycle) + 1);
    endfunction

    // two registers of one bank still to be read in the crossbar cycle make the pair illegal there
    function bit bank_clash(input int index, input int crossbar_cycle, input bit count_forwarded = 1'b0);
      pair_t pair;
      logic [31:0] seen;
      int reads [BANKS];
      pair = record_pair[index];
      seen = '0;
      for (int bank = 0; bank < BANKS; bank++) reads[bank] = 0;
      for (int slot = 0; slot < 6; slot++) begin
        logic [6:0] source;
        source = source_of(pair, slot);
        if (op_of(pair, slot / 3) == 6'd0 || !is_vector(source) || seen[source[4:0]]) continue;
        if (!count_forwarded && forwarded_at(index, source, crossbar_cycle)) continue;
        seen[source[4:0]] = 1'b1;
        reads[source[1:0]]++;
      end
      for (int bank = 0; bank < BANKS; bank++) begin
        if (reads[bank] > 1) return 1'b1;
      end
      return 1'b0;
    endfunction

    // crossbar cycles of an op that left in the current cycle
    function int op_cycles(input int index, input int side, input bit whole, input bit split);
      int cycles;
      cycles = read_cycles(record_pair[index], side);
      if (whole || cycles == 1) return 1;
      if (split) return cycles;
      return bank_clash(index, int'(cycle) - 1) ? cycles : 1;
    endfunction

    // the select judges both ops at the pair's first crossbar cycle, so the X of a split pair also waits for
    // Y's sources. Only the second half is judged for its own cycle.
    function int predicted_cycle(input int index, input int side, input int unsigned base, input bit both,
                                 input bit held);
      pair_t pair;
      int ready;
      int cycles;
      int predicted;
      int arrivals [BANKS];
      int unwritten [BANKS];

      pair = record_pair[index];
      ready = 0;
      predicted_hold = 0;
      for (int slot = 0; slot < 6; slot++) begin
        logic [6:0] source;
        bit forwardable;
        int unsigned result_cycle;
        int source_ready;
        if (!both && slot / 3 != side) continue;
        if (op_of(pair, slot / 3) == 6'd0) continue;
        source = source_of(pair, slot);
        if (!is_vector(source)) continue;
        source_ready = ready_cycle(index, source, forwardable, result_cycle);
        if (source_ready == UNKNOWN) return UNKNOWN;
        if (source_ready > ready) ready = source_ready;
      end
      cycles = read_cycles(pair, side);
      if (cycles > 1 && (both || pair.xop == 6'd0)) begin
        int first;
        first = ready > int'(base) ? ready : int'(base);
        if (!bank_clash(index, first) && !(record_split_all[index] && pair.xop != 6'd0 && pair.yop != 6'd0)) begin
          cycles = 1;
        end
      end
      if (cycles > 1) begin
        if (ready > int'(base)) return UNKNOWN;
        return int'(base) + cycles;
      end
      predicted = int'(base) + 1;
      if (ready + 1 > predicted) predicted = ready + 1;
      if (!held || predicted > int'(cycle)) return predicted;

      // buffer-full hold
      for (int bank = 0; bank < BANKS; bank++) begin
        arrivals[bank] = 0;
        unwritten[bank] = int'(cycle) - predicted + 1 >= HISTORY ? 0 : pending_results[(predicted - 1) % HISTORY][bank];
      end
      if (pair.xop != 6'd0) arrivals[pair.xdst[1:0]]++;
      if (pair.yop != 6'd0) arrivals[pair.ydst[1:0]]++;
      for (int candidate = predicted; candidate <= int'(cycle); candidate++) begin
        int buffered;
        buffered = 0;
        for (int bank = 0; bank < BANKS; bank++) begin
          if (unwritten[bank] + arrivals[bank] - 1 > 1) buffered += unwritten[bank] + arrivals[bank] - 2;
        end
        if (buffered <= WBUF_ENTRIES) begin
          predicted_hold = candidate - predicted;
          return candidate;
        end
        for (int bank = 0; bank < BANKS; bank++) begin
          if (unwritten[bank] > 0) unwritten[bank]--;
        end
      end
      return int'(cycle) + 1;
    endfunction

    // one op at the south edge
    function void check_op(input int index, input int side, input bit whole, input south_t south);
      pair_t pair;
      int wave;
      int unsigned base;
      int cycles;
      int mismatches;
      logic [5:0] op;
      string name;

      pair = record_pair[index];
      wave = record_wave[index];
      op = op_of(pair, side);
      name = side == 0 ? "X" : "Y";
      ops_checked++;

      // fields
      for (int part = 0; part < PARTS; part++) begin
        logic [5:0] seen_op;
        seen_op = side == 0 ? south.xop[part] : south.yop[part];
        if (seen_op !== op) begin
          fail($sformatf("wave %0d %s op code %0h, expected %0h (partition %0d)", wave, name, seen_op, op, part));
        end
        if (south.mask[part] !== pair.exec[LANES*part +: LANES]) begin
          fail($sformatf("wave %0d mask %0h in partition %0d, expected %0h", wave, south.mask[part], part,
                         pair.exec[LANES*part +: LANES]));
        end
      end

      // crossbar cycles
      base = (side == 1 && !whole && pair.xop != 6'd0) ? record_x_cycle[index] : last_event;
      cycles = record_cycles[index][side];
      if (cycle < base + cycles) begin
        fail($sformatf("wave %0d %s left %0d cycles after the op before it and needs %0d crossbar cycles", wave, name,
                       cycle - base, cycles));
      end

      // readiness and forwarding
      for (int operand = 0; operand < 3; operand++) begin
        logic [6:0] source;
        bit forwardable;
        int unsigned result_cycle;
        int unsigned read_cycle;
        int ready;
        source = source_of(pair, 3 * side + operand);
        if (!is_vector(source)) continue;
        ready = ready_cycle(index, source, forwardable, result_cycle);
        if (ready == UNKNOWN || result_cycle == 0) continue;

        // a multi-cycle op is taken to read its groups in consecutive cycles
        read_cycle = cycle - cycles;
        if (cycles > 1) read_cycle += source_group(pair, 3 * side + operand);
        if (read_cycle < result_cycle) begin
          fail($sformatf("wave %0d %s read v%0d in cycle %0d, before its producer's result arrived in %0d", wave,
                         name, source[4:0], read_cycle, result_cycle));
        end
        else if (read_cycle <= result_cycle + 1) begin
          if (!forwardable) begin
            fail($sformatf("wave %0d %s took v%0d from a forward input that its exec mask or the mode excludes", wave,
                           name, source[4:0]));
          end
          expected_forwards++;
        end
      end

      // exact issue cycle, judged once for a whole pair
      if (record_timed[index] && (side == 0 || !whole)) begin
        int predicted;
        predicted = predicted_cycle(index, side, base, side == 0, whole || op_of(pair, 1 - side) == 6'd0);
        if (predicted != UNKNOWN) begin
          timed_checked++;
          if (int'(cycle) == predicted) hold_cycles += predicted_hold;
          else begin
            fail($sformatf("wave %0d %s left in cycle %0d, the issue rules give %0d (op before it in %0d)", wave, name,
                           cycle, predicted, base));
          end
        end
      end

      // operand values
      mismatches = 0;
      for (int operand = 0; operand < 3; operand++) begin
        int slot;
        slot = 3 * side + operand;
        for (int part = 0; part < PARTS; part++) begin
          for (int lane = 0; lane < LANES; lane++) begin
            int wave_lane;
            logic [31:0] seen;
            wave_lane = LANES * part + lane;
            if (!pair.exec[wave_lane] || !record_known[index][slot][wave_lane]) continue;
            seen = south.slot[part][slot][32*lane +: 32];
            lanes_checked++;
            if (seen !== record_expect[index][slot][wave_lane]) begin
              mismatches++;
              if (mismatches <= 2) begin
                fail($sformatf("wave %0d %s slot %s%0d lane %0d is %08h, expected %08h (source kind %0d register %0d)",
                               wave, name, side == 0 ? "x" : "y", operand, wave_lane, seen,
                               record_expect[index][slot][wave_lane], source_of(pair, slot)[6:5],
                               source_of(pair, slot)[4:0]));
              end
            end
          end
        end
      end
      if (mismatches > 2) fail($sformatf("wave %0d %s: %0d operand lanes wrong in all", wave, name, mismatches));
    endfunction

    function void finish_pair(input int index);
      pair_t pair;
      int wave;
      writer_t writer;
      pair = record_pair[index];
      wave = record_wave[index];
      for (int side = 0; side < 2; side++) begin
        if (op_of(pair, side) == 6'd0) continue;
        writer.order = record_order[index];
        writer.load = 1'b0;
        writer.cycle = side == 0 ? record_x_cycle[index] : record_y_cycle[index];
        writer.mask = pair.exec;
        add_writer(wave, int'(dst_of(pair, side)), writer);
        writes_in_flight[wave][dst_of(pair, side)]--;
        if (writer.cycle + RESULT_SETTLED > settled_after[wave][dst_of(pair, side)]) begin
          settled_after[wave][dst_of(pair, side)] = writer.cycle + RESULT_SETTLED;
        end
      end
      if ((pair.xop != 6'd0 && pair.yop != 6'd0 && record_x_cycle[index] != record_y_cycle[index])
          || (pair.yop == 6'd0 && record_cycles[index][0] > 1)
          || (pair.xop == 6'd0 && record_cycles[index][1] > 1)) begin
        expected_splits++;
      end
      pairs_completed++;
      completion_cycle.push_back(cycle);
      log_done[record_serial[index]] = int'(cycle);
      void'(wave_queue[wave].pop_front());
    endfunction

    // what left the south edge in this cycle
    function void observe(input south_t south);
      logic xvalid;
      logic yvalid;
      int wave;
      int index;
      pair_t pair;
      bit whole;
      bit x_now;
      bit y_now;

      if ($isunknown(south.xvalid) || $isunknown(south.yvalid)) begin
        fail($sformatf("operand valid unknown: x %b y %b", south.xvalid, south.yvalid));
        return;
      end
      xvalid = south.xvalid[0];
      yvalid = south.yvalid[0];
      if (south.xvalid != {PARTS{xvalid}} || south.yvalid != {PARTS{yvalid}}) begin
        fail($sformatf("partitions disagree on operand valid: x %b y %b", south.xvalid, south.yvalid));
      end
      if (!xvalid && !yvalid) return;
      for (int part = 1; part < PARTS; part++) begin
        if (south.wave[part] !== south.wave[0]) begin
          fail($sformatf("partitions disagree on the wave: %0d and %0d", south.wave[0], south.wave[part]));
        end
      end
      if ($isunknown(south.wave[0])) begin
        fail("operand wave unknown");
        return;
      end
      wave = int'(south.wave[0]);
      if (wave_queue[wave].size() == 0) begin
        fail($sformatf("an op of wave %0d left with no pair of that wave outstanding", wave));
        return;
      end
      index = wave_queue[wave][0];
      pair = record_pair[index];
      if (split_open && index != split_record) begin
        fail($sformatf("wave %0d op left between the halves of a split pair", wave));
      end

      x_now = 1'b0;
      y_now = 1'b0;
      if (xvalid) begin
        if (pair.xop == 6'd0) fail($sformatf("wave %0d X left for a pair without an X op", wave));
        else if (record_x_left[index]) fail($sformatf("wave %0d X left twice", wave));
        else x_now = 1'b1;
      end
      if (yvalid) begin
        if (pair.yop == 6'd0) fail($sformatf("wave %0d Y left for a pair without a Y op", wave));
        else if (record_y_left[index]) fail($sformatf("wave %0d Y left twice", wave));
        else if (pair.xop != 6'd0 && !record_x_left[index] && !x_now) begin
          fail($sformatf("wave %0d Y left before its X", wave));
        end
        else y_now = 1'b1;
      end

      // whole or split, judged for the crossbar cycle that X used
      whole = x_now && y_now;
      if (whole && bank_clash(index, int'(cycle) - 1)) begin
        fail($sformatf("wave %0d pair left whole with two registers of one bank to read", wave));
      end
      if (whole && record_mode_known[index] && record_split_all[index]) begin
        fail($sformatf("wave %0d pair left whole under SPLIT_ALL", wave));
      end
      if (x_now && !y_now && pair.yop != 6'd0 && !bank_clash(index, int'(cycle) - 1) && record_mode_known[index]
          && mode_known && !record_split_all[index]) begin
        fail($sformatf("wave %0d legal pair split", wave));
      end
      if (x_now) record_cycles[index][0] = op_cycles(index, 0, whole, pair.yop != 6'd0);
      if (y_now) record_cycles[index][1] = op_cycles(index, 1, whole, pair.xop != 6'd0);
      if ((whole || (x_now && pair.yop == 6'd0 && record_cycles[index][0] == 1)
           || (y_now && pair.xop == 6'd0 && record_cycles[index][1] == 1))
          && bank_clash(index, int'(cycle) - 1, 1'b1)) begin
        freed_by_forward++;
      end

      if (trace) begin
        $display("[%0t] cycle %0d: wave %0d %s%s left, sent in %0d", $realtime, cycle, wave, x_now ? "X" : "",
                 y_now ? "Y" : "", record_sent[index]);
      end

      // an older pair is surely at its head once it was sent four cycles before and its wave's last pair was
      // selected two cycles before, because the refill read is addressed from the select
      if (x_now || pair.xop == 6'd0) begin
        int selected;
        selected = int'(cycle) - record_cycles[index][x_now ? 0 : 1] - 4;
        if (record_in_order[index]) begin
          int passed;
          passed = -1;
          for (int position = in_order.size() - 1; position >= 0; position--) begin
            int older;
            older = in_order[position];
            if (older == index) in_order.delete(position);
            else if (record_serial[older] < record_serial[index] && wave_queue[record_wave[older]][0] == older
                     && wave_selected[record_wave[older]] <= selected - 2
                     && int'(record_sent[older]) <= selected - 4) begin
              passed = older;
            end
          end
          if (passed >= 0) begin
            fail($sformatf("wave %0d pair sent in cycle %0d was selected in %0d ahead of wave %0d's pair sent in %0d",
                           wave, record_sent[index], selected, record_wave[passed], record_sent[passed]));
          end
        end
        if (record_in_case[index]) check_case_select(index, selected);
        wave_selected[wave] = selected;
        log_selected[record_serial[index]] = selected;
        log_left[record_serial[index]] = int'(cycle);
        log_whole[record_serial[index]] = x_now ? (pair.yop == 6'd0 ? record_cycles[index][0] == 1 : y_now)
                                                : record_cycles[index][1] == 1;
      end
      if (x_now) check_op(index, 0, whole, south);
      if (y_now) check_op(index, 1, whole, south);
      if (x_now) begin
        record_x_left[index] = 1'b1;
        record_x_cycle[index] = cycle;
        arrivals_now[pair.xdst[1:0]]++;
      end
      if (y_now) begin
        record_y_left[index] = 1'b1;
        record_y_cycle[index] = cycle;
        arrivals_now[pair.ydst[1:0]]++;
      end
      if (x_now || y_now) last_event = cycle;

      split_open = 1'b0;
      if ((pair.xop == 6'd0 || record_x_left[index]) && (pair.yop == 6'd0 || record_y_left[index])) begin
        finish_pair(index);
      end
      else begin
        split_open = 1'b1;
        split_record = index;
      end
    endfunction

    // unwritten results per bank
    function void end_cycle();
      int previous;
      previous = (cycle - 1) % HISTORY;
      for (int bank = 0; bank < BANKS; bank++) begin
        int unwritten;
        unwritten = pending_results[previous][bank] + arrivals_now[bank] - 1;
        pending_results[cycle % HISTORY][bank] = unwritten > 0 ? unwritten : 0;
        arrivals_now[bank] = 0;
      end
    endfunction

  endclass

endpackage
