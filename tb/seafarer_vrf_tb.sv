module seafarer_vrf_tb;
  timeunit 1ns;
  timeprecision 1ps;
  import seafarer_tb_pkg::*;
  import pair_stream_pkg::*;

  // clocks and resets
  logic clk;
  logic hclk;
  logic test_clk;
  logic rst_n;
  logic hresetn;
  realtime clk_period;
  realtime hclk_period;
  realtime test_clk_period;
  bit test_clk_running;
  bit capture_traffic;
  logic core_clock;
  logic fabric_clock;

  // north
  logic pair_valid;
  logic [3:0] pair_wave;
  logic [127:0] pair_data;
  logic pair_timed;
  logic lr_valid;
  logic [3:0] lr_wave;
  logic [4:0] lr_reg;
  logic [31:0] lr_mask;
  logic [1023:0] lr_data;
  logic credit_pair_valid;
  logic [3:0] credit_pair_wave;
  logic credit_lr;

  // south
  logic [PARTS-1:0] opnd_xvalid;
  logic [PARTS-1:0] opnd_yvalid;
  logic [PARTS-1:0][5:0] opnd_xop;
  logic [PARTS-1:0][5:0] opnd_yop;
  logic [PARTS-1:0][3:0] opnd_wave;
  logic [PARTS-1:0][LANES-1:0] opnd_mask;
  logic [PARTS-1:0][5:0][SLOT_W-1:0] opnd_slot;
  logic [PARTS-1:0][SLOT_W-1:0] res_x;
  logic [PARTS-1:0][SLOT_W-1:0] res_y;

  // west
  logic ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [2:0] ahb_hburst;
  logic [3:0] ahb_hprot;
  logic [31:0] ahb_hwdata;
  logic ahb_hready;
  logic [31:0] ahb_hrdata;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic test_mode;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  // bench state
  logic judge;
  logic active;
  logic trace;
  logic [63:0] seed;
  logic [63:0] random_state;
  string test_name;
  int errors;
  pair_stream stream;

  // a single slave, so the bus ready is its own
  assign ahb_hready = ahb_hreadyout;

  // In capture every group takes every test_clk edge, so traffic in capture mode is timed by test_clk and the
  // bench follows it there.
  assign core_clock = capture_traffic ? test_clk : clk;
  assign fabric_clock = capture_traffic ? test_clk : hclk;

  seafarer_vrf dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .pair_valid        (pair_valid),
    .pair_wave         (pair_wave),
    .pair_data         (pair_data),
    .lr_valid          (lr_valid),
    .lr_wave           (lr_wave),
    .lr_reg            (lr_reg),
    .lr_mask           (lr_mask),
    .lr_data           (lr_data),
    .credit_pair_valid (credit_pair_valid),
    .credit_pair_wave  (credit_pair_wave),
    .credit_lr         (credit_lr),
    .opnd_p0_xvalid    (opnd_xvalid[0]),
    .opnd_p0_yvalid    (opnd_yvalid[0]),
    .opnd_p0_xop       (opnd_xop[0]),
    .opnd_p0_yop       (opnd_yop[0]),
    .opnd_p0_wave      (opnd_wave[0]),
    .opnd_p0_mask      (opnd_mask[0]),
    .opnd_p0_x0        (opnd_slot[0][0]),
    .opnd_p0_x1        (opnd_slot[0][1]),
    .opnd_p0_x2        (opnd_slot[0][2]),
    .opnd_p0_y0        (opnd_slot[0][3]),
    .opnd_p0_y1        (opnd_slot[0][4]),
    .opnd_p0_y2        (opnd_slot[0][5]),
    .res_p0_x          (res_x[0]),
    .res_p0_y          (res_y[0]),
    .opnd_p1_xvalid    (opnd_xvalid[1]),
    .opnd_p1_yvalid    (opnd_yvalid[1]),
    .opnd_p1_xop       (opnd_xop[1]),
    .opnd_p1_yop       (opnd_yop[1]),
    .opnd_p1_wave      (opnd_wave[1]),
    .opnd_p1_mask      (opnd_mask[1]),
    .opnd_p1_x0        (opnd_slot[1][0]),
    .opnd_p1_x1        (opnd_slot[1][1]),
    .opnd_p1_x2        (opnd_slot[1][2]),
    .opnd_p1_y0        (opnd_slot[1][3]),
    .opnd_p1_y1        (opnd_slot[1][4]),
    .opnd_p1_y2        (opnd_slot[1][5]),
    .res_p1_x          (res_x[1]),
    .res_p1_y          (res_y[1]),
    .opnd_p2_xvalid    (opnd_xvalid[2]),
    .opnd_p2_yvalid    (opnd_yvalid[2]),
    .opnd_p2_xop       (opnd_xop[2]),
    .opnd_p2_yop       (opnd_yop[2]),
    .opnd_p2_wave      (opnd_wave[2]),
    .opnd_p2_mask      (opnd_mask[2]),
    .opnd_p2_x0        (opnd_slot[2][0]),
    .opnd_p2_x1        (opnd_slot[2][1]),
    .opnd_p2_x2        (opnd_slot[2][2]),
    .opnd_p2_y0        (opnd_slot[2][3]),
    .opnd_p2_y1        (opnd_slot[2][4]),
    .opnd_p2_y2        (opnd_slot[2][5]),
    .res_p2_x          (res_x[2]),
    .res_p2_y          (res_y[2]),
    .opnd_p3_xvalid    (opnd_xvalid[3]),
    .opnd_p3_yvalid    (opnd_yvalid[3]),
    .opnd_p3_xop       (opnd_xop[3]),
    .opnd_p3_yop       (opnd_yop[3]),
    .opnd_p3_wave      (opnd_wave[3]),
    .opnd_p3_mask      (opnd_mask[3]),
    .opnd_p3_x0        (opnd_slot[3][0]),
    .opnd_p3_x1        (opnd_slot[3][1]),
    .opnd_p3_x2        (opnd_slot[3][2]),
    .opnd_p3_y0        (opnd_slot[3][3]),
    .opnd_p3_y1        (opnd_slot[3][4]),
    .opnd_p3_y2        (opnd_slot[3][5]),
    .res_p3_x          (res_x[3]),
    .res_p3_y          (res_y[3]),
    .hclk              (hclk),
    .hresetn           (hresetn),
    .ahb_hsel          (ahb_hsel),
    .ahb_haddr         (ahb_haddr),
    .ahb_htrans        (ahb_htrans),
    .ahb_hwrite        (ahb_hwrite),
    .ahb_hsize         (ahb_hsize),
    .ahb_hburst        (ahb_hburst),
    .ahb_hprot         (ahb_hprot),
    .ahb_hwdata        (ahb_hwdata),
    .ahb_hready        (ahb_hready),
    .ahb_hrdata        (ahb_hrdata),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hresp         (ahb_hresp),
    .test_clk          (test_clk),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  pair_sequencer u_sequencer (
    .clk               (core_clock),
    .rst_n             (rst_n),
    .active            (active),
    .seed              (seed),
    .credit_pair_valid (credit_pair_valid),
    .credit_pair_wave  (credit_pair_wave),
    .credit_lr         (credit_lr),
    .pair_valid        (pair_valid),
    .pair_wave         (pair_wave),
    .pair_data         (pair_data),
    .pair_timed        (pair_timed),
    .lr_valid          (lr_valid),
    .lr_wave           (lr_wave),
    .lr_reg            (lr_reg),
    .lr_mask           (lr_mask),
    .lr_data           (lr_data)
  );

  operand_checker u_checker (
    .clk               (core_clock),
    .rst_n             (rst_n),
    .judge             (judge),
    .trace             (trace),
    .pair_valid        (pair_valid),
    .pair_wave         (pair_wave),
    .pair_data         (pair_data),
    .pair_timed        (pair_timed),
    .lr_valid          (lr_valid),
    .lr_wave           (lr_wave),
    .lr_reg            (lr_reg),
    .lr_mask           (lr_mask),
    .lr_data           (lr_data),
    .credit_pair_valid (credit_pair_valid),
    .credit_lr         (credit_lr),
    .opnd_xvalid       (opnd_xvalid),
    .opnd_yvalid       (opnd_yvalid),
    .opnd_xop          (opnd_xop),
    .opnd_yop          (opnd_yop),
    .opnd_wave         (opnd_wave),
    .opnd_mask         (opnd_mask),
    .opnd_slot         (opnd_slot)
  );

  for (genvar part = 0; part < PARTS; part++) begin : fma
    fma_pipe u_pipe (
      .clk         (core_clock),
      .part        (2'(part)),
      .seed        (seed),
      .opnd_xvalid (opnd_xvalid[part]),
      .opnd_yvalid (opnd_yvalid[part]),
      .opnd_xop    (opnd_xop[part]),
      .opnd_yop    (opnd_yop[part]),
      .opnd_mask   (opnd_mask[part]),
      .opnd_x0     (opnd_slot[part][0]),
      .opnd_x1     (opnd_slot[part][1]),
      .opnd_x2     (opnd_slot[part][2]),
      .opnd_y0     (opnd_slot[part][3]),
      .opnd_y1     (opnd_slot[part][4]),
      .opnd_y2     (opnd_slot[part][5]),
      .res_x       (res_x[part]),
      .res_y       (res_y[part])
    );
  end

  ahb_master u_ahb (
    .hclk    (fabric_clock),
    .hsel    (ahb_hsel),
    .haddr   (ahb_haddr),
    .htrans  (ahb_htrans),
    .hwrite  (ahb_hwrite),
    .hsize   (ahb_hsize),
    .hburst  (ahb_hburst),
    .hprot   (ahb_hprot),
    .hwdata  (ahb_hwdata),
    .hready  (ahb_hready),
    .hrdata  (ahb_hrdata),
    .hresp   (ahb_hresp)
  );


  // reporting
  function automatic void fail(input string text);
    errors++;
    if (errors <= 30) $display("[%0t] %s: %s", $realtime, test_name, text);
  endfunction

  // waiting
  task automatic tick(input int count = 1);
    repeat (count) @(negedge core_clock);
    #(2 * SAMPLE_DELAY);
  endtask

  task automatic hclk_tick(input int count = 1);
    repeat (count) @(negedge fabric_clock);
    #(2 * SAMPLE_DELAY);
  endtask

  function automatic void release_stream();
    while (stream.items.size() != 0) u_sequencer.push(stream.items.pop_front());
  endfunction

  task automatic wait_wave(input int wave, input int limit = 400);
    int waited;
    release_stream();
    waited = 0;
    while (waited < limit && (u_sequencer.wave_backlog(wave) != 0 || u_checker.model.outstanding(wave) != 0)) begin
      tick();
      waited++;
    end
    if (waited >= limit) fail($sformatf("wave %0d still busy after %0d cycles", wave, limit));
  endtask

  task automatic drain(input int limit = 4000);
    int waited;
    release_stream();
    waited = 0;
    while (waited < limit
           && !(u_sequencer.backlog() == 0 && u_checker.model.idle() && u_sequencer.credits_full())) begin
      tick();
      waited++;
    end
    if (waited >= limit) begin
      string state;
      state = "";
      for (int wave = 0; wave < WAVES; wave++) begin
        state = {state, $sformatf(" %0d/%0d/%0d", u_sequencer.wave_backlog(wave), u_checker.model.outstanding(wave),
                                  u_sequencer.credits[wave])};
      end
      fail($sformatf("not idle after %0d cycles, per wave unsent/outstanding/credits:%s, load credits %0d", limit,
                     state, u_sequencer.lr_credits));
    end
    tick(16);
  endtask

  // AHB
  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    bit error;
    u_ahb.read(address, data, error);
    if (error) fail($sformatf("%s: ERROR response", what));
    else if (data !== expected) fail($sformatf("%s: read %08h, expected %08h", what, data, expected));
  endtask

  task automatic expect_error(input bit write, input logic [11:0] address, input logic [2:0] size, input string what);
    logic [31:0] data;
    bit error;
    u_ahb.transfer(write, address, size, 32'h0000_0003, data, error);
    if (!error) fail($sformatf("%s: OKAY, expected ERROR", what));
  endtask

  task automatic write_mode(input logic [31:0] mode);
    bit error;
    u_ahb.write(ADDR_MODE, mode, error);
    if (error) fail($sformatf("MODE write %08h: ERROR response", mode));
    u_checker.model.set_mode(mode, 1'b1);
  endtask

  task automatic read_counter(input logic [11:0] address, output logic [31:0] value);
    bit error;
    u_ahb.read(address, value, error);
    if (error) fail($sformatf("counter at %03h: ERROR response", address));
  endtask

  task automatic expect_counter(input logic [11:0] address, input int expected, input string name);
    logic [31:0] value;
    read_counter(address, value);
    if (value !== 32'(expected)) fail($sformatf("%s reads %0d, expected %0d", name, value, expected));
  endtask

  // pairs finished since the core reset, empty pairs included
  task automatic expect_pair_count(input string name, input int uncounted = 0);
    expect_counter(ADDR_PAIRS, u_checker.model.pairs_completed + u_checker.model.empty_pairs - uncounted, name);
  endtask

  // every counter, read while the block is idle and counting has been on since the last core reset
  task automatic check_counters();
    logic [31:0] cycles;
    logic [31:0] idle;
    int elapsed;
    expect_pair_count("CNT_PAIRS");
    expect_counter(ADDR_SPLITS, u_checker.model.expected_splits, "CNT_SPLITS");
    expect_counter(ADDR_FORWARDS, u_checker.model.expected_forwards, "CNT_FORWARDS");
    expect_counter(ADDR_LR_WRITES, u_checker.model.loads_recorded, "CNT_LR_WRITES");

    // the snapshot is taken a few core cycles before the read completes, and counting starts as the
    // synchronized reset ends
    read_counter(ADDR_CYCLES, cycles);
    elapsed = int'(u_checker.cycle - u_checker.release_cycle);
    if (int'(cycles) > elapsed - 2 || int'(cycles) < elapsed - 16) begin
      fail($sformatf("CNT_CYCLES reads %0d, %0d cycles after the core reset ended", cycles, elapsed));
    end

    // every pair selected takes a cycle that is not idle
    read_counter(ADDR_IDLE, idle);
    elapsed = int'(u_checker.cycle - u_checker.release_cycle);
    if (int'(idle) + u_checker.model.pairs_completed + u_checker.model.empty_pairs > elapsed) begin
      fail($sformatf("CNT_IDLE reads %0d with %0d pairs in %0d cycles", idle,
                     u_checker.model.pairs_completed + u_checker.model.empty_pairs, elapsed));
    end
  endtask

  task automatic wait_core_up(input int limit = 200);
    logic [31:0] status;
    bit error;
    int reads;
    reads = 0;
    status = '0;
    while (reads < limit && status[1:0] != 2'b01) begin
      u_ahb.read(ADDR_STATUS, status, error);
      if (error) fail("STATUS read: ERROR response");
      reads++;
    end
    if (reads >= limit) fail($sformatf("STATUS still %08h after %0d reads", status, limit));
  endtask

  // core reset off the clock edges
  task automatic core_reset_pulse(input int cycles);
    @(posedge core_clock);
    #(0.3 * clk_period);
    rst_n = 1'b0;
    u_sequencer.flush();
    tick(cycles);
    #(0.2 * clk_period);
    rst_n = 1'b1;
  endtask

  // runs
  task automatic run_workload();
    int count;
    int first;
    int last;
    real rate;
    count = 960;
    stream.init_waves('1);
    stream.random_pairs('1, count, 4, 1'b0, 1'b1);
    drain();
    first = WAVES * VREGS / 2 + count / 10;
    last = first + count * 8 / 10;
    rate = u_checker.model.rate(first, last);
    $display("FIGURE pair_rate %.3f", rate);
    $display("FIGURE workload_from_ns %.1f", real'(u_checker.model.completion_cycle[first]) * clk_period);
    $display("FIGURE workload_to_ns %.1f", real'(u_checker.model.completion_cycle[last]) * clk_period);
    if (rate < 0.95) fail($sformatf("pair rate %.3f is under 0.95", rate));
    stream.sweep('1);
    drain();
    check_counters();
  endtask

  task automatic run_one_wave();
    int order [$];
    int count;
    real lowest;
    count = 64;
    lowest = 1.0;
    for (int wave = 0; wave < WAVES; wave++) order.insert(stream.below(wave + 1), wave);

    // each wave alone in turn, so that the head refill of every wave is measured
    foreach (order[position]) begin
      int wave;
      int first;
      real rate;
      wave = order[position];
      first = u_checker.model.pairs_completed + VREGS / 2 + count / 10;
      stream.init_wave(wave);
      stream.random_pairs(WAVES'(1) << wave, count, 8, 1'b0, 1'b1);
      drain();
      rate = u_checker.model.rate(first, first + count * 8 / 10);
      if (rate < lowest) lowest = rate;
      if (rate < 0.95) fail($sformatf("wave %0d alone issued %.3f pairs per cycle", wave, rate));
    end
    $display("FIGURE one_wave_rate %.3f", lowest);
    stream.sweep('1);
    drain();
    check_counters();
  endtask

  // The dry waves' pairs arrive while the feed wave is selected back to back, so its refills hold the pair
  // buffer and the dry waves' queues empty into their heads together. With all 16 waves the stall and feed
  // waves are dry waves too, and each wave still sends at most its eight credits.
  task automatic dry_heads(input int count, input int stall_ops, input int gap);
    int order [$];
    int dry [$];
    int stall_wave;
    int feed_wave;
    int feed;
    int rounds;
    int checked;
    int errors_before;
    drain();
    for (int wave = 0; wave < WAVES; wave++) order.insert(stream.below(wave + 1), wave);
    stall_wave = order[0];
    feed_wave = order[1];
    if (count == WAVES) dry = order;
    else dry = order[2:count + 1];
    feed = count == WAVES ? 6 : 8;
    rounds = count == WAVES ? 2 : 3;
    checked = u_checker.model.case_checked;
    errors_before = u_checker.model.errors;
    u_sequencer.ordered = 1'b1;
    u_checker.model.open_order_case();
    stream.feed_pairs(stall_wave, stall_ops, feed_wave, feed);
    release_stream();
    while (u_sequencer.backlog() != 0) tick();
    if (gap > 0) tick(gap);
    stream.dry_rounds(dry, rounds);
    drain();
    u_checker.model.close_order_case();
    u_sequencer.ordered = 1'b0;
    if (u_checker.model.errors != errors_before) begin
      fail($sformatf("order case of %0d dry waves failed, stall wave %0d with %0d ops, feed wave %0d, gap %0d", count,
                     stall_wave, stall_ops, feed_wave, gap));
    end
    if (u_checker.model.case_checked - checked != stall_ops + feed + count * rounds) begin
      fail($sformatf("order case of %0d dry waves judged %0d selects, expected %0d", count,
                     u_checker.model.case_checked - checked, stall_ops + feed + count * rounds));
    end
  endtask

  // The wave's three-cycle op is taken right behind its first pair, in the cycle in which the refill of its
  // third pair lands. A fourth pair that arrives in that cycle goes to the queue memory, and while stage D
  // holds the long op it can reach the free head only through a refill read in a cycle without a select.
  task automatic idle_refill(input int stall_ops, input int gap);
    int order [$];
    int stall_wave;
    int wave;
    drain();
    for (int index = 0; index < WAVES; index++) order.insert(stream.below(index + 1), index);
    stall_wave = order[0];
    wave = order[1];
    u_sequencer.ordered = 1'b1;
    stream.refill_pairs(stall_wave, stall_ops, wave);
    release_stream();
    while (u_sequencer.backlog() != 0) tick();
    if (gap > 0) tick(gap);
    for (int index = 0; index < 3; index++) stream.add(wave, stream.plain_pair());
    drain();
    u_sequencer.ordered = 1'b0;
  endtask

  task automatic run_splits();
    int cases [$];
    logic [31:0] splits;
    stream.init_waves(16'h1204);
    drain();

    // every case twice, timed, six behind each pair of blockers
    for (int round = 0; round < 2; round++) begin
      for (int number = 0; number < 12; number++) cases.push_back(number);
    end
    for (int index = cases.size() - 1; index > 0; index--) begin
      int other;
      int held;
      other = stream.below(index + 1);
      held = cases[index];
      cases[index] = cases[other];
      cases[other] = held;
    end
    while (cases.size() != 0) begin
      stream.blockers(2, 1, 2);
      for (int index = 0; index < 6 && cases.size() != 0; index++) begin
        stream.add(2, stream.split_case(cases.pop_front()), 1'b1);
      end
      wait_wave(2);
    end

    // back to back in one wave, every source a vector register
    stream.blockers(9, 1, 2);
    stream.dense_pairs(9, 48);
    wait_wave(9);

    // a split Y reading its own X's destination and a forwarded result
    stream.split_reader_case(2, 1'b1);
    wait_wave(2);
    stream.split_reader_case(2, 1'b0);
    wait_wave(2);

    // pairs of every wave queue up behind three-cycle ops and leave in arrival order
    u_checker.model.check_arrival_order(1'b1);
    stream.queued_pairs(200, 16'h1204, 33);
    drain();

    // with half of all pairs three-cycle ops the queues fill, and pairs wait in the pair buffer while more
    // than 64 others arrive, which the arrival stamps must carry through
    stream.queued_pairs(400, '1, 50);
    drain();
    u_sequencer.ordered = 1'b1;
    for (int half = 0; half < 2; half++) begin
      stream.stamp_groups(half);
      drain();
    end
    u_sequencer.ordered = 1'b0;
    u_checker.model.check_arrival_order(1'b0);

    // the age of a head that replaces a taken one, against every other wave
    u_sequencer.ordered = 1'b1;
    for (int first = 0; first < WAVES; first++) begin
      for (int second = first + 1; second < WAVES; second++) begin
        stream.order_group(first, second);
        wait_wave(first);
        wait_wave(second);
      end
    end
    u_sequencer.ordered = 1'b0;

    // several waves run dry at once, at every phase of the feed wave's refills
    begin
      int counts [4];
      counts = '{2, 3, 4, WAVES};
      foreach (counts[size]) begin
        for (int stall_ops = 1; stall_ops <= 2; stall_ops++) begin
          for (int gap = 0; gap <= 6; gap++) dry_heads(counts[size], stall_ops, gap);
        end
      end
    end

    // a pair left in the queue memory while stage D holds its wave's long op, at every phase
    for (int stall_ops = 1; stall_ops <= 2; stall_ops++) begin
      for (int gap = 0; gap <= 6; gap++) idle_refill(stall_ops, gap);
    end

    // untimed over three waves, with empty pairs
    for (int index = 0; index < 150; index++) begin
      int wave;
      wave = index % 3 == 0 ? 2 : index % 3 == 1 ? 9 : 12;
      if (stream.below(100) < 4) stream.add(wave, stream.blank());
      else stream.add(wave, stream.random_pair(wave, 0, 1'b0, 1'b0));
    end
    drain();

    $display("order case: %0d selects judged", u_checker.model.case_checked);
    read_counter(ADDR_SPLITS, splits);
    $display("split pairs: %0d counted by the block, %0d by the rules", splits, u_checker.model.expected_splits);
    if (splits !== 32'(u_checker.model.expected_splits)) fail("split counter differs from the split pairs sent");
    expect_pair_count("CNT_PAIRS with empty pairs");
    stream.sweep(16'h1204);
    drain();
    check_counters();
  endtask

  // the first item pushed after this lands `gap` cycles after the last one sent
  task automatic after_sent(input int gap);
    while (u_sequencer.backlog() != 0) tick();
    if (gap > 1) tick(gap - 1);
  endtask

  function automatic int selected_at(input int serial);
    if (!u_checker.model.log_selected.exists(serial)) return -1;
    return u_checker.model.log_selected[serial];
  endfunction

  function automatic int left_at(input int serial);
    if (!u_checker.model.log_left.exists(serial)) return -1;
    return u_checker.model.log_left[serial];
  endfunction

  // drain that ends the run's wait once nothing has left for `stall` cycles with pairs still in the block
  task automatic drain_progress(input int stall, output bit stopped);
    int quiet;
    release_stream();
    quiet = 0;
    stopped = 1'b0;
    while (!(u_sequencer.backlog() == 0 && u_checker.model.idle() && u_sequencer.credits_full())) begin
      tick();
      if (u_checker.model.idle() || u_checker.model.last_event == u_checker.cycle) quiet = 0;
      else quiet++;
      if (quiet >= stall) begin
        int waiting;
        waiting = 0;
        for (int wave = 0; wave < WAVES; wave++) waiting += u_checker.model.outstanding(wave);
        fail($sformatf("select stopped: no op left for %0d cycles with %0d pairs in the block and %0d unsent %s", stall,
                       waiting, u_sequencer.backlog(), "(Interface, Order: the oldest ready head is selected in every cycle)"));
        stopped = 1'b1;
        return;
      end
    end
    tick(16);
  endtask

  // Arrivals at the north edge while one pair of the range waited to be selected, the most over the range.
  // A pair still unselected counts up to the present cycle.
  function automatic int longest_wait(input int first, input int last);
    int longest;
    longest = 0;
    for (int serial = first; serial <= last; serial++) begin
      int finish;
      int later;
      finish = selected_at(serial);
      if (finish < 0) finish = int'(u_checker.cycle);
      later = serial + 1;
      while (later < int'(u_checker.model.serial_sent) && u_checker.model.log_sent[later] < finish) later++;
      if (later - serial - 1 > longest) longest = later - serial - 1;
    end
    return longest;
  endfunction

  // Slow pairs of other waves, older than wave 0's chain, keep the select busy while credits come back and
  // quick pairs arrive, so that the chain's pairs wait while many younger pairs arrive. B goes into wave 1's
  // empty queue. Every pair is ready or waits for a bank write, and no hold can occur.
  task automatic long_wait(input int slow_waves, input int chain, input int leading, input int trailing,
                           input int low, input int high, output bit stopped);
    int base;
    int last;
    int serial_b;
    int oldest;
    int longest;
    int between;
    drain();
    base = int'(u_checker.model.serial_sent);
    u_sequencer.ordered = 1'b1;
    u_checker.model.open_order_case(1'b1);
    for (int round = 0; round < PAIR_CREDITS; round++) begin
      for (int index = 0; index < slow_waves; index++) stream.add(2 + index, stream.long_pair());
    end
    stream.dependent_chain(0, chain);
    for (int index = 0; index < leading; index++) stream.add(2 + index % slow_waves, stream.quick_pair());
    stream.add(1, stream.quick_pair());
    for (int index = 0; index < trailing; index++) stream.add(2 + index % slow_waves, stream.quick_pair());
    serial_b = base + PAIR_CREDITS * slow_waves + chain + leading;
    last = serial_b + trailing;
    drain_progress(200, stopped);
    u_sequencer.ordered = 1'b0;
    if (stopped) return;
    u_checker.model.close_order_case();

    // the wave 0 pair that still waited when B could first be selected
    oldest = -1;
    for (int serial = serial_b - leading - chain; serial < serial_b - leading; serial++) begin
      if (oldest < 0 && selected_at(serial) > u_checker.model.log_sent[serial_b] + 2) oldest = serial;
    end
    longest = longest_wait(base, last);
    between = oldest < 0 ? -1 : serial_b - oldest - 1;
    $display("long wait: %0d pairs presented, at most %0d while one pair waited, %0d between the waiting wave 0 pair and B",
             last - base + 1, longest, between);
    if (between < low || between > high) begin
      fail($sformatf("bench: B arrived %0d pairs behind the waiting wave 0 pair, planned %0d to %0d", between, low, high));
    end
  endtask

  // Six waves in turn, one pair per cycle. Each X reads its wave's previous result at d = 6 and one more
  // register of the same bank, so it is legal only through the forward.
  task automatic forward_stream(input int rounds);
    int waves [$];
    int base;
    int count;
    int broken;
    real rate;
    drain();
    for (int wave = 0; wave < WAVES; wave++) waves.insert(stream.below(wave + 1), wave);
    waves = waves[0:5];
    base = int'(u_checker.model.serial_sent);
    count = rounds * 6;
    u_sequencer.ordered = 1'b1;
    for (int round = 0; round < rounds; round++) begin
      foreach (waves[index]) stream.add(waves[index], stream.forward_stream_pair(round, 16, 20, 8));
    end
    drain();
    u_sequencer.ordered = 1'b0;
    broken = 0;
    for (int index = 6; index < count; index++) begin
      int serial;
      serial = base + index;
      if (!u_checker.model.log_whole.exists(serial) || !u_checker.model.log_whole[serial]
          || left_at(serial) != left_at(serial - 1) + 1) begin
        broken++;
        if (broken <= 3) begin
          string how;
          how = "";
          if (u_checker.model.log_whole.exists(serial) && !u_checker.model.log_whole[serial]) how = " over two crossbar cycles";
          fail($sformatf("forward stream pair %0d of wave %0d left in %0d%s, one cycle after the one before in %0d %s",
                         index, u_checker.model.log_wave[serial], left_at(serial), how, left_at(serial - 1),
                         "expected (requirements, one legal pair per cycle; Interface, Legality and split)"));
        end
      end
    end
    rate = real'(count - 7) / real'(left_at(base + count - 1) - left_at(base + 6));
    $display("forward stream: %0d pairs, %.3f pairs per cycle after the first round, %0d not whole or late", count, rate,
             broken);
    if (broken > 3) fail($sformatf("forward stream: %0d pairs not whole or late, rate %.3f, 1.000 expected", broken, rate));
  endtask

  // A1 reads A0's result, B1 reads B0's result forwarded and v1, both of bank 1. After B1, A2 is the only
  // ready head and goes in the next cycle.
  task automatic forward_small();
    int order [$];
    int wave_a;
    int wave_b;
    int base;
    int start;
    pair_t pair;
    drain();
    for (int wave = 0; wave < WAVES; wave++) order.insert(stream.below(wave + 1), wave);
    wave_a = order[0];
    wave_b = order[1];
    base = int'(u_checker.model.serial_sent);
    u_sequencer.ordered = 1'b1;
    pair = stream.blank();
    stream.set_x(pair, scalar_source(), scalar_source(), no_source(), 18);
    stream.add(wave_a, pair);
    pair = stream.blank();
    stream.set_x(pair, scalar_source(), no_source(), scalar_source(), 21);
    stream.add(wave_b, pair);
    pair = stream.blank();
    stream.set_x(pair, vector_source(18), scalar_source(), no_source(), 22);
    stream.add(wave_a, pair);
    pair = stream.blank();
    stream.set_x(pair, vector_source(21), vector_source(1), scalar_source(), 25);
    stream.add(wave_b, pair);
    for (int index = 0; index < 3; index++) stream.add(wave_a, stream.quick_pair());
    drain();
    u_sequencer.ordered = 1'b0;

    // A0 B0 A1 B1 A2 A3 A4 by serial
    start = selected_at(base + 2);
    if (selected_at(base + 3) != selected_at(base + 1) + 6) begin
      fail($sformatf("bench: B1 selected %0d cycles after B0, the case needs its forward at d = 6",
                     selected_at(base + 3) - selected_at(base + 1)));
    end
    if (!u_checker.model.log_whole[base + 3]) fail("B1 split, although its second read of bank 1 is forwarded (Interface, Legality and split)");
    for (int index = 1; index < 5; index++) begin
      string name;
      name = index == 1 ? "B1" : $sformatf("A%0d", index);
      if (selected_at(base + 2 + index) != start + index) begin
        fail($sformatf("%s selected in t+%0d, t+%0d expected with A1 in t %s", name, selected_at(base + 2 + index) - start,
                       index, "(Interface, Order; requirements, one legal pair per cycle)"));
      end
    end
  endtask

  // Two split pairs hold stage D while quick pairs of waves a and b arrive one per cycle, some in the cycle in
  // which their own wave's refill lands. Every pair is ready, so they go one per cycle in arrival order.
  task automatic refill_arrival();
    int order [$];
    int pattern [13];
    int base;
    int start;
    pattern = '{0, 0, 0, 1, 0, 0, 0, 0, 1, 1, 1, 0, 0};
    drain();
    for (int wave = 0; wave < WAVES; wave++) order.insert(stream.below(wave + 1), wave);
    base = int'(u_checker.model.serial_sent);
    u_sequencer.ordered = 1'b1;
    for (int index = 0; index < 2; index++) begin
      pair_t pair;
      pair = stream.blank();
      stream.set_x(pair, vector_source(0), scalar_source(), no_source(), 19);
      stream.set_y(pair, vector_source(4), scalar_source(), no_source(), 23);
      stream.add(order[index], pair);
    end
    foreach (pattern[index]) begin
      pair_t pair;
      pair = stream.blank();
      stream.set_x(pair, vector_source(9), scalar_source(), no_source(), 26);
      stream.add(order[2 + pattern[index]], pair);
    end
    drain();
    u_sequencer.ordered = 1'b0;
    for (int index = 1; index < 13; index++) begin
      if (u_checker.model.log_sent[base + 2 + index] != u_checker.model.log_sent[base + 2] + index) begin
        fail("bench: the quick pairs of the refill case did not arrive one per cycle");
        break;
      end
    end
    start = selected_at(base + 2);
    for (int index = 1; index < 13; index++) begin
      if (selected_at(base + 2 + index) != start + index) begin
        string name;
        name = pattern[index] == 0 ? "a" : "b";
        fail($sformatf("refill case: pair %0d (wave %s) selected %0d cycles after the first quick pair, %0d expected %s",
                       index, name, selected_at(base + 2 + index) - start, index,
                       "(Interface, Order; requirements, one legal pair per cycle)"));
      end
    end
  endtask

  // A0 to A2 of wave w write two registers of bank 0 each, in consecutive cycles. A3 of wave u, the oldest
  // head, becomes ready through P's forward in the cycle after A2, where the write buffer hold keeps it
  // back. B of wave v is younger, ready and not held there, so it takes that cycle.
  task automatic held_oldest();
    int order [$];
    int base;
    int held;
    logic [31:0] counted_before;
    logic [31:0] counted_after;
    pair_t pair;
    drain();
    for (int wave = 0; wave < WAVES; wave++) order.insert(stream.below(wave + 1), wave);
    read_counter(ADDR_HOLD_WBUF, counted_before);
    base = int'(u_checker.model.serial_sent);
    u_sequencer.ordered = 1'b1;
    pair = stream.blank();
    stream.set_x(pair, scalar_source(), scalar_source(), no_source(), 18);
    stream.add(order[0], pair);
    pair = stream.bank_pair(0, 1, 2);
    pair.xsrc1 = vector_source(18);
    pair.xop = make_op(pair.xsrc0, pair.xsrc1, pair.xsrc2, 3'(stream.next()));
    stream.add(order[0], pair);
    release_stream();
    after_sent(2);
    stream.add(order[1], stream.bank_pair(0, 3, 4));
    stream.add(order[1], stream.bank_pair(0, 5, 6));
    stream.add(order[1], stream.bank_pair(0, 7, 0));
    pair = stream.blank();
    stream.set_x(pair, vector_source(2), scalar_source(), no_source(), 25);
    stream.set_y(pair, vector_source(3), no_source(), scalar_source(), 29);
    stream.add(order[2], pair);
    drain();
    u_sequencer.ordered = 1'b0;
    read_counter(ADDR_HOLD_WBUF, counted_after);

    // P A3 A0 A1 A2 B by serial
    held = selected_at(base + 4) + 1;
    if (selected_at(base + 3) != selected_at(base + 2) + 1 || selected_at(base + 4) != selected_at(base + 3) + 1
        || selected_at(base) != held - 6) begin
      fail($sformatf("bench: held-head case off its plan, P %0d A0 %0d A1 %0d A2 %0d", selected_at(base),
                     selected_at(base + 2), selected_at(base + 3), selected_at(base + 4)));
    end
    if (selected_at(base + 5) != held) begin
      fail($sformatf("B selected in %0d, the held cycle %0d expected %s", selected_at(base + 5), held,
                     "(Specification, Bank writes: only a pair whose results would find the write buffer full is held)"));
    end
    if (selected_at(base + 1) != held + 1) begin
      fail($sformatf("A3 selected in %0d, %0d expected after its one held cycle (Interface, Write buffer hold)",
                     selected_at(base + 1), held + 1));
    end
    if (counted_after - counted_before != 32'd1) begin
      fail($sformatf("CNT_HOLD_WBUF moved by %0d for one held cycle, expected 1 (Interface, Registers)",
                     counted_after - counted_before));
    end
  endtask

  // A load return waits for bank 0 while 40 pairs of five waves write it in every cycle, so the load-return
  // hold starts. A pair that writes bank 1 arrives `offset` cycles after the load return and is not held.
  // The load return takes a send cycle of its own, so the pair before it writes bank 0 twice, or bank 0
  // would be free for a cycle just as the hold starts.
  task automatic load_hold(input int offset);
    int order [$];
    int base;
    int serial;
    drain();
    for (int wave = 0; wave < WAVES; wave++) order.insert(stream.below(wave + 1), wave);
    base = int'(u_checker.model.serial_sent);
    u_sequencer.ordered = 1'b1;
    for (int index = 0; index < 40; index++) begin
      pair_t pair;
      if (index == 15) stream.add_load(order[5], 8, 32'hFFFF_FFFF);
      if (index == 15 + offset - 1) begin
        pair = stream.blank();
        stream.set_x(pair, scalar_source(), scalar_source(), no_source(), 25);
        stream.add(order[6], pair);
      end
      pair = stream.blank();
      stream.set_x(pair, scalar_source(), no_source(), scalar_source(), 4 * stream.below(8));
      if (index == 14) stream.set_y(pair, scalar_source(), scalar_source(), no_source(), 4 * ((pair.xdst / 4 + 1) % 8));
      stream.add(order[index % 5], pair);
    end
    drain();
    u_sequencer.ordered = 1'b0;
    serial = base + 15 + offset - 1;
    if (u_checker.model.log_wave[serial] != order[6]
        || u_checker.model.log_sent[serial] != int'(u_sequencer.last_load_cycle) + offset) begin
      fail("bench: load-hold case did not present its pair at its offset from the load return");
    end
    else if (selected_at(serial) != u_checker.model.log_sent[serial] + 2) begin
      fail($sformatf("pair writing bank 1, presented %0d cycles after a load return into bank 0, selected %0d cycles %s",
                     offset, selected_at(serial) - u_checker.model.log_sent[serial],
                     "after it arrived, 2 expected (Interface, Load returns: the hold keeps back the pairs that write its bank)"));
    end
  endtask

  // P is split behind A0 to A2, which fill bank 0's write buffer, so P's Y waits in stage D for A2's Y
  // result. C reads only P's X result and leaves at d = 6.
  task automatic split_forward(input int gap);
    int wave;
    int base;
    pair_t pair;
    drain();
    wave = stream.below(WAVES);
    base = int'(u_checker.model.serial_sent);
    u_sequencer.ordered = 1'b1;
    stream.add(wave, stream.bank_pair(0, 4, 5));
    stream.add(wave, stream.bank_pair(0, 6, 7));
    stream.add(wave, stream.bank_pair(0, 2, 3));
    release_stream();
    after_sent(gap);
    pair = stream.blank();
    stream.set_x(pair, vector_source(5), scalar_source(), no_source(), 17);
    stream.set_y(pair, vector_source(1), vector_source(12), no_source(), 18);
    stream.add(wave, pair);
    pair = stream.blank();
    stream.set_x(pair, vector_source(17), scalar_source(), no_source(), 21);
    stream.add(wave, pair);
    drain();
    u_sequencer.ordered = 1'b0;

    // A0 A1 A2 P C by serial
    $display("split producer %0d cycles after A2: Y %0d cycles behind X, dependent at d = %0d",
             u_checker.model.log_sent[base + 3] - u_checker.model.log_sent[base + 2],
             u_checker.model.log_done[base + 3] - left_at(base + 3), left_at(base + 4) - left_at(base + 3));
    if (u_checker.model.log_sent[base + 3] - u_checker.model.log_sent[base + 2] != gap) begin
      fail("bench: split producer not presented at its gap");
    end
    if (left_at(base + 4) - left_at(base + 3) != 6) begin
      fail($sformatf("dependent of a split pair's X left at d = %0d, 6 expected %s", left_at(base + 4) - left_at(base + 3),
                     "(Interface, Dependent timing: a dependent with no other hazard leaves at d = 6)"));
    end
  endtask

  // W2 and W of wave a wait for the bank write of a's first pair, and Q of wave b for that of b's first pair,
  // sent `gap` cycles later. Quick pairs that arrive behind W are selected back to back while they wait,
  // then P of wave a and Q arrive. After W2 and W, P replaces W at a's head as Q turns ready, and P is the
  // older of the two.
  task automatic tied_heads(input bit swap, input int gap, input int quick);
    int order [$];
    int wave_a;
    int wave_b;
    int base;
    int serial_p;
    pair_t pair;
    drain();
    for (int wave = 0; wave < WAVES; wave++) order.insert(stream.below(wave + 1), wave);
    wave_a = order[0] < order[1] ? order[0] : order[1];
    wave_b = order[0] < order[1] ? order[1] : order[0];
    if (swap) begin
      wave_a = order[0] < order[1] ? order[1] : order[0];
      wave_b = order[0] < order[1] ? order[0] : order[1];
    end
    base = int'(u_checker.model.serial_sent);
    u_sequencer.ordered = 1'b1;
    u_checker.model.open_order_case(1'b1);
    pair = stream.blank();
    stream.set_x(pair, scalar_source(), scalar_source(), no_source(), 2);
    pair.exec = 32'h0000_FFFF;
    stream.add(wave_a, pair);
    release_stream();
    after_sent(gap);
    pair = stream.blank();
    stream.set_x(pair, scalar_source(), scalar_source(), no_source(), 2);
    pair.exec = 32'h0000_FFFF;
    stream.add(wave_b, pair);
    for (int index = 0; index < 2; index++) begin
      pair = stream.blank();
      stream.set_x(pair, vector_source(2), scalar_source(), no_source(), 19 + 4 * index);
      pair.exec = 32'hFFFF_0000;
      stream.add(wave_a, pair);
    end
    for (int index = 0; index < quick; index++) stream.add(order[2 + index], stream.plain_pair());
    stream.add(wave_a, stream.plain_pair());
    pair = stream.blank();
    stream.set_x(pair, vector_source(2), scalar_source(), no_source(), 27);
    pair.exec = 32'hFFFF_0000;
    stream.add(wave_b, pair);
    drain();
    u_checker.model.close_order_case();
    u_sequencer.ordered = 1'b0;

    // Wa Wb W2 W quick P Q by serial
    serial_p = base + 4 + quick;
    $display("tied heads: waves %0d and %0d, gap %0d, %0d quick pairs, W selected in %0d, P in %0d, Q in %0d", wave_a,
             wave_b, gap, quick, selected_at(base + 3), selected_at(serial_p), selected_at(serial_p + 1));
    if (selected_at(serial_p + 1) <= selected_at(serial_p)) begin
      fail($sformatf("Q of wave %0d selected in %0d ahead of the older P of wave %0d in %0d %s", wave_b,
                     selected_at(serial_p + 1), wave_a, selected_at(serial_p),
                     "(Interface, Order: the oldest ready head is selected)"));
    end
  endtask

  task automatic run_select();
    bit stopped;
    stream.init_waves('1);
    drain();

    forward_small();
    forward_stream(20);
    refill_arrival();
    held_oldest();
    for (int offset = 9; offset <= 12; offset++) load_hold(offset);
    for (int gap = 5; gap <= 7; gap++) split_forward(gap);

    // a head that replaces a taken one, against a younger head that turns ready in the same cycle
    for (int swap = 0; swap < 2; swap++) begin
      for (int gap = 1; gap <= 3; gap++) begin
        for (int quick = 2; quick <= 3; quick++) tied_heads(swap, gap, quick);
      end
    end

    // B just under and over 128 arrivals behind the waiting wave 0 pair, then a stream of 500 arrivals
    long_wait(14, 8, 118, 200, 0, 127, stopped);
    if (stopped) return;
    long_wait(14, 8, 126, 200, 128, 1000, stopped);
    if (stopped) return;
    long_wait(14, 8, 140, 200, 128, 1000, stopped);
    if (stopped) return;
    long_wait(14, 8, 200, 200, -1, 1000, stopped);
    if (stopped) return;
    stream.sweep('1);
    drain();
    check_counters();
  endtask

  task automatic run_forward();
    int wave;
    int freed_before;
    int relation [$];
    int fillers [$];
    wave = 0;
    stream.init_waves('1);
    drain();

    // every offset, then the forward slots
    for (int offset = 0; offset <= 8; offset++) begin
      relation.push_back(0);
      fillers.push_back(offset);
      relation.push_back(2);
      fillers.push_back(offset);
    end
    for (int offset = 4; offset <= 7; offset++) begin
      relation.push_back(1);
      fillers.push_back(offset);
      relation.push_back(3);
      fillers.push_back(offset);
    end
    while (relation.size() != 0) begin
      stream.forward_case(wave, fillers.pop_front(), relation.pop_front(), 1'b0, 1'b0);
      wait_wave(wave);
      wave = (wave + 1) % WAVES;
    end

    // behind a split producer, and as the Y of a pair
    for (int variant = 0; variant < 9; variant++) begin
      int offset;
      offset = variant % 3 == 0 ? 0 : variant % 3 == 1 ? 5 : 6;
      stream.forward_case(wave, offset, variant < 6 ? (variant < 3 ? 0 : 2) : 1, variant < 6, variant >= 3);
      wait_wave(wave);
      wave = (wave + 1) % WAVES;
    end

    // X and Y results through every slot from the result and the delayed registers
    for (int round = 0; round < 16; round++) begin
      stream.forward_matrix(wave, round[0]);
      wait_wave(wave);
      wave = (wave + 1) % WAVES;
    end

    // a dependent two and three pairs behind its producer in every wave, judged at its head as the pair
    // ahead of it is taken
    for (int other = 0; other < WAVES; other++) begin
      stream.forward_case(other, 1, 0, 1'b0, 1'b0);
      wait_wave(other);
      stream.forward_case(other, 4, 0, 1'b0, 1'b0);
      wait_wave(other);
    end

    // every register of every wave judged busy for a waiting second head
    for (int other = 0; other < WAVES; other++) begin
      for (int register_index = 0; register_index < VREGS; register_index++) stream.busy_case(other, register_index);
      wait_wave(other);
    end

    // a bank clash with a forwarded source only, while forwarding lasts and after it
    freed_before = u_checker.model.freed_by_forward;
    for (int shape = 0; shape < 4; shape++) begin
      for (int variant = 0; variant < 5; variant++) begin
        int offset;
        offset = variant == 1 ? 6 : variant == 2 ? 7 : variant == 3 ? 6 : 0;
        stream.forward_clash_case(wave, offset, variant == 3 ? 1 : variant == 4 ? 2 : 0, shape);
        wait_wave(wave);
        wave = (wave + 1) % WAVES;
      end
    end
    if (u_checker.model.freed_by_forward - freed_before != 12) begin
      fail($sformatf("%0d pairs left whole through a forwarded source, expected 12",
                     u_checker.model.freed_by_forward - freed_before));
    end
    drain();
    stream.sweep('1);
    drain();
    check_counters();
  endtask

  task automatic run_wbuf();
    logic [31:0] held_before;
    logic [31:0] held_after;
    int holds;
    stream.init_waves('1);
    drain();

    // X and Y always in one bank
    stream.random_pairs(16'h00F0, 240, 4, 1'b1, 1'b1);
    drain();

    // four pairs of bank 0 writes
    read_counter(ADDR_HOLD_WBUF, held_before);
    stream.bank_writers(10, '{0, 0, 0, 0}, '{0, 0, 0, 0});
    wait_wave(10);
    tick(16);
    read_counter(ADDR_HOLD_WBUF, held_after);
    if (held_after - held_before != 32'd1) begin
      fail($sformatf("write-buffer hold counter moved by %0d for the four-pair case, expected 1",
                     held_after - held_before));
    end

    // the four-pair case in every bank for every wave, since each head has its own hold, then runs of six
    // in pairs of banks and at random, with the held cycles counted
    held_before = held_after;
    holds = u_checker.model.hold_cycles;
    for (int wave = 0; wave < WAVES; wave++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        stream.bank_writers(wave, '{bank, bank, bank, bank}, '{bank, bank, bank, bank});
        wait_wave(wave);
      end
    end
    for (int bank = 0; bank < BANKS; bank++) begin
      int other;
      other = (bank + 1 + stream.below(3)) % BANKS;
      stream.bank_writers(4 * bank, '{bank, bank, bank, other, other, bank}, '{bank, other, bank, other, other, bank});
      wait_wave(4 * bank);
      stream.bank_writers(4 * bank + 1, '{bank, other, bank, other, bank, other},
                          '{bank, other, bank, other, bank, other});
      wait_wave(4 * bank + 1);
    end
    for (int batch = 0; batch < 32; batch++) begin
      stream.random_bank_writers(batch % WAVES);
      wait_wave(batch % WAVES);
    end
    tick(16);
    read_counter(ADDR_HOLD_WBUF, held_after);
    $display("write-buffer hold: %0d cycles counted by the block, %0d by the rules", held_after - held_before,
             u_checker.model.hold_cycles - holds);
    if (held_after - held_before != 32'(u_checker.model.hold_cycles - holds)) begin
      fail($sformatf("write-buffer hold counter moved by %0d, and the issue rules hold pairs for %0d cycles",
                     held_after - held_before, u_checker.model.hold_cycles - holds));
    end
    drain();
    stream.sweep('1);
    drain();
    check_counters();
  endtask

  // the last load return goes into a bank that a write stream keeps busy, and must be written within the
  // eight-cycle hold and the results already on their way
  task automatic starved_load(input int bank, input int quiet_bank);
    int sent_before;
    int unsigned sent_cycle;
    int waited;
    sent_before = u_sequencer.loads_sent;
    if (quiet_bank >= 0) begin
      int register_index;
      register_index = quiet_bank + 4 * stream.below(8);
      stream.add_load(bank, register_index, stream.mask(50));
    end
    stream.add_load(bank, bank + 4 * stream.below(8), 32'hFFFF_FFFF);
    release_stream();
    waited = 0;
    while (u_sequencer.loads_sent != sent_before + (quiet_bank >= 0 ? 2 : 1) && waited < 50) begin
      tick();
      waited++;
    end
    sent_cycle = u_sequencer.last_load_cycle;
    waited = 0;
    while (u_sequencer.lr_credits != LR_CREDITS && waited < 200) begin
      tick();
      waited++;
    end
    $display("load return into bank %0d under a full write stream, %0d in the buffer: credit %0d cycles after sending",
             bank, quiet_bank >= 0 ? 2 : 1, u_sequencer.last_lr_credit_cycle - sent_cycle);
    if (u_sequencer.last_lr_credit_cycle - sent_cycle > 40 || waited >= 200) begin
      fail($sformatf("load return starved by writes to bank %0d", bank));
    end
  endtask

  task automatic run_lr_order();

    stream.init_waves(16'h003F);
    drain();

    // ordering limits, one wave, then four at once
    stream.load_cases(1);
    drain();
    for (int wave = 2; wave < 6; wave++) stream.load_cases(wave);
    drain();

    // random interleaving with empty pairs
    stream.random_loads_and_pairs(6, 240);
    drain();
    expect_counter(ADDR_LR_WRITES, u_checker.model.loads_recorded, "CNT_LR_WRITES");
    expect_pair_count("CNT_PAIRS with empty pairs");

    // a load return into a bank that is written in every cycle, for each bank, first alone and then behind
    // a load return into a quiet bank, so that it waits in either entry of the buffer
    for (int bank = 0; bank < BANKS; bank++) begin
      stream.bank_stream(8, 150, bank);
      release_stream();
      tick(20);
      starved_load(bank, -1);
      tick(20);
      starved_load(bank, (bank + 2) % BANKS);
      drain();
    end
    drain();
    stream.sweep(16'h003F);
    drain();
    check_counters();
  endtask

  task automatic run_ahb();
    logic [31:0] first;
    logic [31:0] second;
    logic [31:0] earlier;
    logic [31:0] later;
    logic [31:0] idle_before;
    logic [31:0] idle_after;
    bit error;
    int uncounted;
    int forwards_before;

    stream.init_waves(16'h0003);
    drain();

    // identity, reset values, back to back
    expect_read(ADDR_ID, BLOCK_ID, "ID");
    expect_read(ADDR_MODE, MODE_DEFAULT, "MODE after reset");
    expect_read(ADDR_STATUS, 32'h1, "STATUS when idle");
    u_ahb.read_pair(ADDR_ID, ADDR_MODE, first, second, error);
    if (error || first !== BLOCK_ID || second !== MODE_DEFAULT) begin
      fail($sformatf("back-to-back reads gave %08h %08h", first, second));
    end

    // errors, word access only, read-only registers
    expect_error(1'b0, 12'h00C, 3'd2, "read of an unmapped address");
    expect_error(1'b0, 12'h200, 3'd2, "read of an unmapped address");
    expect_error(1'b1, 12'hFFC, 3'd2, "write to an unmapped address");
    expect_error(1'b0, ADDR_ID, 3'd0, "byte read");
    expect_error(1'b0, ADDR_MODE, 3'd1, "halfword read");
    expect_error(1'b1, ADDR_MODE, 3'd0, "byte write to MODE");
    expect_error(1'b1, ADDR_MODE, 3'd1, "halfword write to MODE");
    expect_read(ADDR_MODE, MODE_DEFAULT, "MODE after refused writes");
    u_ahb.write(ADDR_ID, 32'h1234_5678, error);
    if (error) fail("write to ID: ERROR response");
    expect_read(ADDR_ID, BLOCK_ID, "ID after a write");
    u_ahb.write(ADDR_STATUS, 32'hFFFF_FFFF, error);
    if (error) fail("write to STATUS: ERROR response");
    read_counter(ADDR_PAIRS, earlier);
    u_ahb.write(ADDR_PAIRS, 32'h0, error);
    if (error) fail("write to a counter: ERROR response");
    read_counter(ADDR_PAIRS, later);
    if (later !== earlier) fail($sformatf("counter changed from %0d to %0d by a write", earlier, later));
    write_mode(32'hFFFF_FFFF);
    expect_read(ADDR_MODE, 32'h7, "MODE after writing ones");
    write_mode(MODE_DEFAULT);
    expect_read(ADDR_MODE, MODE_DEFAULT, "MODE restored");
    expect_pair_count("CNT_PAIRS");

    // SPLIT_ALL splits legal pairs
    write_mode(32'h5);
    stream.random_pairs(16'h0001, 10, 4, 1'b0, 1'b1);
    drain();
    write_mode(MODE_DEFAULT);
    stream.random_pairs(16'h0001, 10, 4, 1'b0, 1'b1);
    drain();
    expect_counter(ADDR_SPLITS, u_checker.model.expected_splits, "CNT_SPLITS");

    // NO_FORWARD holds a dependent until the bank write
    forwards_before = u_checker.model.expected_forwards;
    stream.forward_case(1, 0, 0, 1'b0, 1'b0);
    wait_wave(1);
    drain();
    if (u_checker.model.expected_forwards == forwards_before) fail("no forward seen with forwarding on");
    expect_counter(ADDR_FORWARDS, u_checker.model.expected_forwards, "CNT_FORWARDS");
    write_mode(32'h6);
    stream.forward_case(1, 0, 0, 1'b0, 1'b0);
    wait_wave(1);
    drain();
    write_mode(MODE_DEFAULT);
    expect_counter(ADDR_FORWARDS, u_checker.model.expected_forwards, "CNT_FORWARDS under NO_FORWARD");

    // COUNT_EN stops the counters
    write_mode(32'h0);
    read_counter(ADDR_CYCLES, earlier);
    uncounted = 6;
    stream.scalar_pairs(0, uncounted);
    drain();
    read_counter(ADDR_CYCLES, later);
    if (later !== earlier) fail($sformatf("CNT_CYCLES moved from %0d to %0d with counting off", earlier, later));
    write_mode(MODE_DEFAULT);
    expect_pair_count("CNT_PAIRS after counting was off", uncounted);

    // cycle and idle counters against the fabric clock
    read_counter(ADDR_CYCLES, earlier);
    read_counter(ADDR_IDLE, idle_before);
    hclk_tick(100);
    read_counter(ADDR_CYCLES, later);
    read_counter(ADDR_IDLE, idle_after);
    begin
      real expected;
      real measured;
      int difference;
      expected = 100.0 * hclk_period / clk_period;
      measured = real'(later - earlier);
      if (measured < 0.9 * expected || measured > 1.25 * expected) begin
        fail($sformatf("CNT_CYCLES advanced %0.0f over about %0.0f core cycles", measured, expected));
      end
      difference = int'(idle_after - idle_before) - int'(later - earlier);
      if (difference > 8 || difference < -8) begin
        fail($sformatf("CNT_IDLE advanced %0d and CNT_CYCLES %0d while idle", idle_after - idle_before,
                       later - earlier));
      end
    end

    // load-return writes and write-buffer holds
    for (int index = 0; index < 5; index++) stream.add_load(1, 3 + 4 * index, stream.mask(50));
    drain();
    expect_counter(ADDR_LR_WRITES, u_checker.model.loads_recorded, "CNT_LR_WRITES");
    read_counter(ADDR_HOLD_WBUF, earlier);
    stream.bank_writers(0, '{0, 0, 0, 0}, '{0, 0, 0, 0});
    drain();
    read_counter(ADDR_HOLD_WBUF, later);
    if (later - earlier != 32'd1) fail($sformatf("CNT_HOLD_WBUF moved by %0d, expected 1", later - earlier));
    expect_pair_count("CNT_PAIRS at the end", uncounted);
    expect_read(ADDR_STATUS, 32'h1, "STATUS at the end");

    // a fabric reset asserted in the first cycle of an ERROR response
    u_ahb.error_first_cycle(12'h0F0);
    hresetn = 1'b0;
    u_ahb.settled = 1'b0;
    #(SAMPLE_DELAY);
    if (ahb_hresp !== 1'b0 || ahb_hreadyout !== 1'b0) begin
      fail($sformatf("HRESP %b HREADYOUT %b right after hresetn fell in an ERROR response, 0 expected %s", ahb_hresp,
                     ahb_hreadyout, "(Interface, Outputs during reset: ahb_hresp is 0 while the fabric reset is asserted)"));
    end
    for (int index = 0; index < 4; index++) begin
      hclk_tick();
      if (ahb_hresp !== 1'b0) fail("HRESP high while the fabric is in reset (Interface, Outputs during reset)");
    end
    @(posedge fabric_clock);
    #(0.3 * hclk_period);
    hresetn = 1'b1;
    expect_read(ADDR_ID, BLOCK_ID, "ID after a fabric reset that cut an ERROR response");
    wait_core_up();
    stream.sweep(16'h0003);
  endtask

  task automatic run_core_reset();
    bit error;
    logic [31:0] value;

    stream.init_waves(16'h00FF);
    drain();
    write_mode(32'h5);

    // mid-traffic, alone, with ops leaving in every cycle
    for (int index = 0; index < 240; index++) begin
      int wave;
      wave = index % 8;
      if (index % 11 == 4) stream.random_load(wave, 50);
      else stream.add(wave, stream.random_pair(wave, 4, 1'b0, 1'b1));
    end
    release_stream();
    tick(60);

    // asserted while ops are in the partitions, which must drop them at the first edge
    begin
      int busy;
      busy = 0;
      while (busy < 3) begin
        tick();
        busy = u_checker.model.last_event == u_checker.cycle ? busy + 1 : 0;
      end
    end
    fork
      core_reset_pulse(48);
      begin
        hclk_tick(2);

        // queued in reset, sent on the first credits
        stream.add_load(6, 2, stream.mask(50));
        for (int wave = 0; wave < WAVES; wave++) stream.scalar_pairs(wave, 1);
        begin
          pair_t pair;
          pair = stream.blank();
          stream.set_x(pair, vector_source(2), scalar_source(), no_source(), 3);
          stream.add(6, pair);
        end
        release_stream();

        u_ahb.read(ADDR_PAIRS, value, error);
        if (!error) fail("counter read during core reset: OKAY, expected ERROR");
        u_ahb.write(ADDR_MODE, MODE_DEFAULT, error);
        if (!error) fail("MODE write during core reset: OKAY, expected ERROR");
        expect_read(ADDR_MODE, 32'h5, "MODE during core reset");
        expect_read(ADDR_ID, BLOCK_ID, "ID during core reset");
        u_ahb.read(ADDR_STATUS, value, error);
        if (error || value[0] !== 1'b0) fail($sformatf("STATUS during core reset: %08h", value));
        if (rst_n !== 1'b0) fail("bench: core reset ended before the accesses made during it");
      end
    join

    // first fabric cycle after the reset
    u_ahb.read(ADDR_PAIRS, value, error);
    if (!error) fail("counter read in the first cycle after core reset: OKAY, expected ERROR");
    expect_read(ADDR_MODE, 32'h5, "MODE right after core reset");
    wait_core_up();
    read_counter(ADDR_PAIRS, value);
    drain();
    if (u_sequencer.first_pair_credit_cycle == 0 || u_sequencer.first_lr_credit_cycle == 0) begin
      fail("no credit after core reset");
    end
    if (u_sequencer.first_pair_cycle != u_sequencer.first_pair_credit_cycle + 1) begin
      fail($sformatf("first pair after reset in cycle %0d, first credit in %0d", u_sequencer.first_pair_cycle,
                     u_sequencer.first_pair_credit_cycle));
    end
    if (u_sequencer.first_load_cycle != u_sequencer.first_lr_credit_cycle + 1) begin
      fail($sformatf("first load after reset in cycle %0d, first credit in %0d", u_sequencer.first_load_cycle,
                     u_sequencer.first_lr_credit_cycle));
    end
    expect_pair_count("CNT_PAIRS after core reset");

    // registers whose writes had closed keep their values
    stream.sweep(16'h00F7);
    drain();

    // SPLIT_ALL is still in force
    stream.init_wave(3);
    stream.random_pairs(16'h0008, 12, 4, 1'b0, 1'b1);
    drain();

    // a mode write cut by a core reset
    fork
      begin
        u_ahb.write(ADDR_MODE, MODE_DEFAULT, error);
        if (!error) fail("MODE write cut by a core reset: OKAY, expected ERROR");
      end
      begin
        wait (u_ahb.data_phase);
        #(hclk_period);
        core_reset_pulse(16);
      end
    join
    expect_read(ADDR_MODE, 32'h5, "MODE after a cut write");
    wait_core_up();
    expect_read(ADDR_MODE, 32'h5, "MODE once the core is up");
    stream.init_wave(3);
    stream.random_pairs(16'h0008, 12, 4, 1'b0, 1'b1);
    drain();

    // a counter read cut by a core reset
    fork
      begin
        u_ahb.read(ADDR_CYCLES, value, error);
        if (!error) fail("counter read cut by a core reset: OKAY, expected ERROR");
      end
      begin
        wait (u_ahb.data_phase);
        #(0.5 * hclk_period);
        core_reset_pulse(16);
      end
    join
    u_ahb.read(ADDR_STATUS, value, error);
    if (error || value[0] !== 1'b0) fail($sformatf("STATUS in the first cycle after core reset: %08h", value));
    wait_core_up();

    // STATUS reads from the first hclk edge after rst_n falls. CORE_UP and MODE_BUSY change together at the
    // edge at which the fabric sees the reset, the second or third after the assertion.
    drain();
    fork
      u_ahb.read(ADDR_STATUS, value, error);
      begin
        @(negedge fabric_clock);
        #(0.25 * hclk_period);
        rst_n = 1'b0;
        u_sequencer.flush();
      end
    join
    for (int read = 0; read < 3; read++) begin
      if (read > 0) u_ahb.read(ADDR_STATUS, value, error);
      if (error) fail($sformatf("STATUS read %0d after rst_n fell: ERROR (Interface, Transfers)", read));
      else if (value !== 32'h2 && !(read == 0 && value === 32'h1)) begin
        string allowed;
        allowed = "00000002";
        if (read == 0) allowed = "00000001 or 00000002";
        fail($sformatf("STATUS read with its address phase at hclk edge %0d after rst_n fell: %08h, %s expected %s",
                       2 * read + 1, value, allowed, "(Interface, Transfers and Registers: CORE_UP 0 and MODE_BUSY 1 together)"));
      end
    end
    tick(12);
    #(0.2 * clk_period);
    rst_n = 1'b1;
    wait_core_up();
    write_mode(MODE_DEFAULT);
    stream.init_wave(3);
    stream.random_pairs(16'h0008, 20, 4, 1'b0, 1'b1);
    drain();
    expect_pair_count("CNT_PAIRS at the end");
    stream.sweep(16'h0008);
  endtask

  task automatic run_fabric_reset();
    bit error;
    logic [31:0] value;
    int reads;

    stream.init_waves(16'h00FF);
    drain();
    write_mode(32'h5);
    stream.random_pairs(16'h00FF, 200, 2, 1'b0, 1'b1);
    release_stream();
    tick(60);

    // mode goes back to its default at a time the core decides
    u_checker.model.set_mode(32'h5, 1'b0);
    @(posedge fabric_clock);
    #(0.4 * hclk_period);
    hresetn = 1'b0;
    u_ahb.settled = 1'b0;
    for (int index = 0; index < 8; index++) begin
      hclk_tick();
      if (index > 0 && ahb_hreadyout !== 1'b0) fail("HREADYOUT high while the fabric is in reset");
      if (index > 0 && ahb_hresp !== 1'b0) fail("HRESP high while the fabric is in reset");
    end
    @(posedge fabric_clock);
    #(0.3 * hclk_period);
    hresetn = 1'b1;
    expect_read(ADDR_ID, BLOCK_ID, "ID right after fabric reset");
    expect_read(ADDR_MODE, MODE_DEFAULT, "MODE after fabric reset");
    drain();
    value = 32'h2;
    reads = 0;
    while (value[1] !== 1'b0 && reads < 100) begin
      u_ahb.read(ADDR_STATUS, value, error);
      reads++;
    end
    if (reads >= 100) fail("MODE_BUSY never cleared after fabric reset");
    u_checker.model.set_mode(MODE_DEFAULT, 1'b1);

    // the core took the default
    stream.random_pairs(16'h00FF, 40, 2, 1'b0, 1'b1);
    drain();
    expect_pair_count("CNT_PAIRS after fabric reset");
    stream.sweep(16'h00FF);
  endtask

  task automatic run_shift();
    stream.init_wave(0);
    stream.random_pairs(16'h0001, 30, 4, 1'b0, 1'b1);
    drain();

    // test mode is entered and left with both resets asserted
    active = 1'b0;
    judge = 1'b0;
    u_sequencer.flush();
    rst_n = 1'b0;
    hresetn = 1'b0;
    u_ahb.settled = 1'b0;
    test_clk_running = 1'b1;
    @(negedge test_clk);
    test_mode = 1'b1;
    @(negedge test_clk);
    rst_n = 1'b1;
    hresetn = 1'b1;

    // shift, capture, shift
    scan_en = 1'b1;
    $display("FIGURE shift_from_ns %.1f", $realtime);
    for (int index = 0; index < 300; index++) begin
      @(negedge test_clk);
      scan_in = 16'(stream.next());
      if (index == 200) scan_en = 1'b0;
      if (index == 201) scan_en = 1'b1;
    end
    $display("FIGURE shift_to_ns %.1f", $realtime);
    @(negedge test_clk);
    scan_en = 1'b0;
    rst_n = 1'b0;
    hresetn = 1'b0;

    // traffic in capture, with nothing known of the banks after the shift
    @(negedge test_clk);
    capture_traffic = 1'b1;
    u_checker.model.retain = 1'b0;
    judge = 1'b1;
    active = 1'b1;
    u_checker.model.set_mode(MODE_DEFAULT, 1'b1);
    tick(6);
    rst_n = 1'b1;
    hresetn = 1'b1;
    expect_read(ADDR_ID, BLOCK_ID, "ID in capture");
    stream.init_waves(16'h00FF);
    stream.random_pairs(16'h00FF, 120, 4, 1'b0, 1'b1);
    release_stream();
    tick(40);
    begin
      int busy;
      busy = 0;
      while (busy < 3) begin
        tick();
        busy = u_checker.model.last_event == u_checker.cycle ? busy + 1 : 0;
      end
    end
    core_reset_pulse(8);
    u_checker.model.retain = 1'b1;
    wait_core_up();
    stream.init_wave(0);
    stream.random_pairs(16'h0001, 20, 4, 1'b0, 1'b1);
    stream.add_load(0, 7, stream.mask(50));
    drain();
    expect_pair_count("CNT_PAIRS in capture");
    stream.sweep(16'h00FF);
    drain();

    // back to function, where the banks keep what capture wrote
    rst_n = 1'b0;
    hresetn = 1'b0;
    u_ahb.settled = 1'b0;
    tick(2);
    capture_traffic = 1'b0;
    @(negedge test_clk);
    test_mode = 1'b0;
    test_clk_running = 1'b0;
    tick(12);
    rst_n = 1'b1;
    hresetn = 1'b1;
    expect_read(ADDR_MODE, MODE_DEFAULT, "MODE after test mode");
    stream.sweep(16'h0001);
    stream.init_waves(16'h0021);
    stream.random_pairs(16'h0021, 40, 4, 1'b0, 1'b1);
    stream.add_load(5, 7, stream.mask(50));
    drain();
    stream.sweep(16'h0021);
  endtask

  task automatic run_capture_stops();
    stream.init_wave(0);
    stream.random_pairs(16'h0001, 30, 4, 1'b0, 1'b1);
    drain();

    // Shift right after traffic in capture, with nothing presented and pairs still in the block, stopped at
    // twelve points of the stream. Nothing functional is specified there, so no assertion may fire.
    active = 1'b0;
    judge = 1'b0;
    u_sequencer.flush();
    rst_n = 1'b0;
    hresetn = 1'b0;
    u_ahb.settled = 1'b0;
    test_clk_running = 1'b1;
    @(negedge test_clk);
    test_mode = 1'b1;
    @(negedge test_clk);
    capture_traffic = 1'b1;
    u_checker.model.retain = 1'b0;
    for (int stop = 0; stop < 12; stop++) begin
      judge = 1'b1;
      active = 1'b1;
      tick(6);
      rst_n = 1'b1;
      hresetn = 1'b1;
      u_checker.model.set_mode(MODE_DEFAULT, 1'b1);
      for (int index = 0; index < 80; index++) stream.add(4 + index % 8, stream.random_pair(4 + index % 8, 0, 1'b0, 1'b0));
      release_stream();
      tick(20 + 5 * stop);
      active = 1'b0;
      judge = 1'b0;
      u_sequencer.flush();
      scan_en = 1'b1;
      for (int index = 0; index < 40; index++) begin
        @(negedge test_clk);
        scan_in = 16'(stream.next());
      end
      @(negedge test_clk);
      scan_en = 1'b0;
      rst_n = 1'b0;
      hresetn = 1'b0;
    end
    capture_traffic = 1'b0;
    @(negedge test_clk);
    test_mode = 1'b0;
    test_clk_running = 1'b0;
    judge = 1'b1;
    active = 1'b1;
    tick(12);
    rst_n = 1'b1;
    hresetn = 1'b1;
    u_checker.model.retain = 1'b1;
    expect_read(ADDR_MODE, MODE_DEFAULT, "MODE after shift");
    wait_core_up();
    stream.init_wave(9);
    stream.random_pairs(16'h0200, 20, 4, 1'b0, 1'b1);
    drain();
  endtask

  // start, one run, verdict
  initial begin
    logic [31:0] seed_value;
    realtime limit;
    int total;

    clk = 1'b0;
    hclk = 1'b0;
    test_clk = 1'b0;
    rst_n = 1'b0;

    // hresetn falls just after time zero, so that its assertion at power-up is an edge
    hresetn = 1'b1;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    test_clk_running = 1'b0;
    capture_traffic = 1'b0;
    judge = 1'b0;
    active = 1'b0;
    errors = 0;

    if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 1.1765;
    hclk_period = 2.0;
    test_clk_period = 5.0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    seed_value = 32'h5EAF;
    for (int index = 0; index < test_name.len(); index++) seed_value = seed_value * 31 + 32'(test_name[index]);
    void'($value$plusargs("seed=%d", seed_value));
    seed = {seed_value, ~seed_value} ^ 64'h6A09_E667_F3BC_C908;
    stream = new(seed);
    trace = $test$plusargs("trace");
    $timeformat(-9, 1, " ns", 10);
    limit = 60000.0;

    fork
      forever #(clk_period / 2.0) clk = ~clk;
      begin
        #(0.37 * hclk_period);
        forever #(hclk_period / 2.0) hclk = ~hclk;
      end
      forever begin
        #(test_clk_period / 2.0);
        test_clk = test_clk_running ? ~test_clk : 1'b0;
      end
      begin
        #(limit);
        $display("BENCH FAIL: %s still running at %0.0f ns", test_name, limit);
        $finish;
      end
      begin
        #(SAMPLE_DELAY);
        hresetn = 1'b0;
        #(0.5 * hclk_period);
        if (test_name == "ahb" && (ahb_hresp !== 1'b0 || ahb_hreadyout !== 1'b0)) begin
          fail($sformatf("HRESP %b HREADYOUT %b at power-up before the first hclk edge, 0 expected %s", ahb_hresp,
                         ahb_hreadyout, "(Interface, Outputs during reset)"));
        end
      end
    join_none

    // both resets, long enough for every synchronizer
    repeat (3) @(posedge clk);
    judge = 1'b1;
    active = 1'b1;
    repeat (12) @(posedge clk);
    #(0.3 * clk_period);
    rst_n = 1'b1;
    hresetn = 1'b1;
    tick();

    case (test_name)
      "workload":     run_workload();
      "one_wave":     run_one_wave();
      "splits":       run_splits();
      "forward":      run_forward();
      "select":       run_select();
      "wbuf":         run_wbuf();
      "lr_order":     run_lr_order();
      "ahb":          run_ahb();
      "core_reset":   run_core_reset();
      "fabric_reset": run_fabric_reset();
      "shift":        run_shift();
      "capture_stops": run_capture_stops();
      default:        fail($sformatf("no run named %s", test_name));
    endcase

    // idle credit counts are full at the end of every run
    drain();
    if (!u_sequencer.credits_full()) fail("credits not full at the end");
    total = errors + u_checker.model.errors + u_sequencer.errors + u_ahb.errors;
    $display("%s checked %0d ops, %0d operand lanes and %0d issue cycles in %0d cycles", test_name,
             u_checker.model.ops_checked, u_checker.model.lanes_checked, u_checker.model.timed_checked,
             u_checker.cycle);
    $display("%s sent %0d pairs and %0d load returns", test_name, u_sequencer.pairs_sent, u_sequencer.loads_sent);
    $display("FIGURE cycles %0d", u_checker.cycle);
    if (total == 0) $display("BENCH PASS");
    else $error("BENCH FAIL: %s, %0d errors", test_name, total);
    $finish;
  end

endmodule
