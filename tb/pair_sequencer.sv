module pair_sequencer
  import seafarer_tb_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          active,
  input  logic [63:0]   seed,
  input  logic          credit_pair_valid,
  input  logic [3:0]    credit_pair_wave,
  input  logic          credit_lr,
  output logic          pair_valid,
  output logic [3:0]    pair_wave,
  output logic [127:0]  pair_data,
  output logic          pair_timed,
  output logic          lr_valid,
  output logic [3:0]    lr_wave,
  output logic [4:0]    lr_reg,
  output logic [31:0]   lr_mask,
  output logic [1023:0] lr_data
);
  timeunit 1ns;
  timeprecision 1ps;

  logic [63:0] random_state;
  item_t queued[WAVES][$];
  int credits [WAVES];
  int lr_credits;
  int pairs_since_reset [WAVES];
  int errors;
  int unsigned cycle;
  int pairs_sent;
  int loads_sent;
  int pushed;
  bit ordered;
  int unsigned last_load_cycle;
  int unsigned last_lr_credit_cycle;
  int unsigned first_pair_cycle;
  int unsigned first_load_cycle;
  int unsigned first_pair_credit_cycle;
  int unsigned first_lr_credit_cycle;

  function automatic void fail(input string text);
    errors++;
    if (errors <= 20) $display("[%0t] sequencer: %s", $realtime, text);
  endfunction

  function automatic void forget_credits();
    for (int wave = 0; wave < WAVES; wave++) begin
      credits[wave] = 0;
      pairs_since_reset[wave] = 0;
    end
    lr_credits = 0;
    first_pair_cycle = 0;
    first_load_cycle = 0;
    first_pair_credit_cycle = 0;
    first_lr_credit_cycle = 0;
  endfunction

  initial begin
    random_state = 64'h0;
    errors = 0;
    cycle = 0;
    pairs_sent = 0;
    loads_sent = 0;
    pushed = 0;
    ordered = 1'b0;
    last_load_cycle = 0;
    last_lr_credit_cycle = 0;
    forget_credits();
    pair_valid = 1'b0;
    pair_wave = '0;
    pair_data = '0;
    pair_timed = 1'b0;
    lr_valid = 1'b0;
    lr_wave = '0;
    lr_reg = '0;
    lr_mask = '0;
    lr_data = '0;
    #(SAMPLE_DELAY);
    random_state = seed ^ 64'h2545_F491_4F6C_DD1D;
    if (random_state == 64'd0) random_state = 64'd1;
  end

  // queue
  function automatic void push(input item_t item);
    item.serial = pushed;
    pushed++;
    queued[item.wave].push_back(item);
  endfunction

  // in ordered mode only the item pushed first may go, whatever its wave
  function automatic int oldest_wave();
    int found;
    found = 0;
    for (int wave = 0; wave < WAVES; wave++) begin
      if (queued[wave].size() != 0
          && (queued[found].size() == 0 || queued[wave][0].serial < queued[found][0].serial)) found = wave;
    end
    return found;
  endfunction

  function automatic void flush();
    for (int wave = 0; wave < WAVES; wave++) queued[wave].delete();
  endfunction

  function automatic int backlog();
    int items;
    items = 0;
    for (int wave = 0; wave < WAVES; wave++) items += queued[wave].size();
    return items;
  endfunction

  function automatic int wave_backlog(input int wave);
    return queued[wave].size();
  endfunction

  function automatic bit credits_full();
    for (int wave = 0; wave < WAVES; wave++) begin
      if (credits[wave] != PAIR_CREDITS) return 1'b0;
    end
    return lr_credits == LR_CREDITS;
  endfunction

  // every earlier pair of the wave must have returned its credit, so the wave holds all eight again
  // or has sent none since the reset
  function automatic bit load_allowed(input int wave);
    if (lr_credits == 0) return 1'b0;
    return pairs_since_reset[wave] == 0 || credits[wave] == PAIR_CREDITS;
  endfunction

  always @(posedge clk) cycle <= cycle + 1;

  always @(negedge clk) begin
    int start;
    bit pair_sent;
    bit load_sent;

    pair_valid = 1'b0;
    pair_timed = 1'b0;
    lr_valid = 1'b0;

    // send
    if (active && rst_n === 1'b1) begin
      start = draw_below(random_state, WAVES);
      if (ordered) start = oldest_wave();
      pair_sent = 1'b0;
      load_sent = 1'b0;
      for (int offset = 0; offset < (ordered ? 1 : WAVES); offset++) begin
        int wave;
        wave = (start + offset) % WAVES;
        if (queued[wave].size() == 0) continue;
        if (!pair_sent && queued[wave][0].kind == ITEM_PAIR && credits[wave] > 0) begin
          item_t item;
          item = queued[wave].pop_front();
          pair_valid = 1'b1;
          pair_wave = 4'(wave);
          pair_data = item.pair;
          pair_timed = item.timed;
          credits[wave]--;
          pairs_since_reset[wave]++;
          pairs_sent++;
          if (first_pair_cycle == 0) first_pair_cycle = cycle;
          pair_sent = 1'b1;
        end
        else if (!load_sent && queued[wave][0].kind == ITEM_LOAD && load_allowed(wave)) begin
          item_t item;
          item = queued[wave].pop_front();
          lr_valid = 1'b1;
          lr_wave = 4'(wave);
          lr_reg = item.load_reg;
          lr_mask = item.load_mask;
          lr_data = item.load_data;
          lr_credits--;
          loads_sent++;
          last_load_cycle = cycle;
          if (first_load_cycle == 0) first_load_cycle = cycle;
          load_sent = 1'b1;
        end
      end
    end
    if (!pair_valid) begin
      pair_wave = 4'(draw(random_state));
      pair_data = {draw(random_state), draw(random_state), draw(random_state), draw(random_state)};
    end
    if (!lr_valid) begin
      lr_wave = 4'(draw(random_state));
      lr_reg = 5'(draw(random_state));
      lr_mask = draw(random_state);
    end

    // credits seen in this cycle can be spent from the next one
    #(SAMPLE_DELAY);
    if (!active || rst_n !== 1'b1) begin
      forget_credits();
    end
    else begin
      if (credit_pair_valid === 1'b1) begin
        if ($isunknown(credit_pair_wave)) fail("pair credit with an unknown wave");
        else begin
          credits[credit_pair_wave]++;
          if (first_pair_credit_cycle == 0) first_pair_credit_cycle = cycle;
          if (credits[credit_pair_wave] > PAIR_CREDITS) begin
            fail($sformatf("wave %0d holds %0d pair credits", credit_pair_wave, credits[credit_pair_wave]));
          end
        end
      end
      else if (credit_pair_valid !== 1'b0) fail("credit_pair_valid unknown");
      if (credit_lr === 1'b1) begin
        lr_credits++;
        last_lr_credit_cycle = cycle;
        if (first_lr_credit_cycle == 0) first_lr_credit_cycle = cycle;
        if (lr_credits > LR_CREDITS) fail($sformatf("%0d load-return credits held", lr_credits));
      end
      else if (credit_lr !== 1'b0) fail("credit_lr unknown");
    end
  end

endmodule
