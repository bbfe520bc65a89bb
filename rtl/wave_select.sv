module wave_select import vrf_pkg::*; (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,

  input  logic [WAVES-1:0] head_valid,
  input  logic [WAVES-1:0] head_ready,
  input  logic [WAVES-1:0] head_hold,
  input  logic [WAVES-1:0] head_new,
  input  logic [WAVES-1:0] head_refilled,
  input  logic [WAVES-1:0][6:0] head_stamp,
  input  logic             refill_stamp_valid,
  input  logic [6:0]       refill_stamp,
  input  logic [WAVES-1:0] next_known,
  input  logic [WAVES-1:0][6:0] next_stamp,
  input  logic             d_valid,
  input  logic             d_free,
  input  logic             d_cancel,

  output logic [WAVES-1:0] grant,
  output logic [WAVES-1:0] taken,
  output logic             select,
  output logic             hold_event,
  output logic             idle_event
);

  localparam int PAIRS = WAVES * (WAVES - 1) / 2;

  function automatic int pair_index(int first, int second);
    return first * WAVES - first * (first + 1) / 2 + second - first - 1;
  endfunction

  // stamps are the pairs' ranks among those held, 0 for the oldest
  function automatic logic arrived_first(logic [6:0] first, logic [6:0] second);
    return first < second;
  endfunction

  // age matrix, one bit per pair i < j, set when head i arrived first. New heads are placed by rank
  // compare: a refill into an empty wave as it lands, and the head that replaces a taken one in its first
  // cycle from the rank kept at the take, which keeps the compare out of the grant. A bypassed arrival is
  // the youngest, also against a refill that lands in the same cycle.
  logic [PAIRS-1:0]            older_q;
  logic [WAVES-1:0]            taken_q;
  logic [6:0]                  taken_stamp_q;
  logic                        taken_known_q;
  logic [WAVES-1:0][WAVES-1:0] older;
  logic [WAVES-1:0]            eligible;
  logic [WAVES-1:0]            taken_first;

  always_comb begin
    for (int wave = 0; wave < WAVES; wave++) begin
      taken_first[wave] = taken_known_q && arrived_first(taken_stamp_q, head_stamp[wave]);
    end
    for (int first = 0; first < WAVES; first++) begin
      for (int second = 0; second < WAVES; second++) begin
        if (first == second) begin
          older[first][second] = 1'b0;
        end else if (taken_q[first]) begin
          older[first][second] = taken_first[second];
        end else if (taken_q[second]) begin
          older[first][second] = !taken_first[first];
        end else if (first < second) begin
          older[first][second] = older_q[pair_index(first, second)];
        end else begin
          older[first][second] = !older_q[pair_index(second, first)];
        end
      end
    end
  end

  logic [WAVES-1:0] new_first;
  logic [PAIRS-1:0] older_next;

  always_comb begin
    for (int wave = 0; wave < WAVES; wave++) begin
      new_first[wave] = refill_stamp_valid && arrived_first(refill_stamp, head_stamp[wave]);
    end
    for (int first = 0; first < WAVES; first++) begin
      for (int second = first + 1; second < WAVES; second++) begin
        if (head_new[first] && head_new[second]) begin
          older_next[pair_index(first, second)] = head_refilled[first];
        end else if (head_new[first]) begin
          older_next[pair_index(first, second)] = head_refilled[first] && new_first[second];
        end else if (head_new[second]) begin
          older_next[pair_index(first, second)] = !(head_refilled[second] && new_first[first]);
        end else begin
          older_next[pair_index(first, second)] = older[first][second];
        end
      end
    end
  end

  // oldest ready head that is not held. D may still turn out busy with a pair that was legal only through
  // a forward, and then the grant is not taken.
  assign eligible = head_valid & head_ready & ~head_hold & {WAVES{d_free}};

  always_comb begin
    for (int head = 0; head < WAVES; head++) begin
      grant[head] = eligible[head];
      for (int other = 0; other < WAVES; other++) begin
        if (eligible[other] && older[other][head]) begin
          grant[head] = 1'b0;
        end
      end
    end
  end

  assign taken = grant & {WAVES{!d_cancel}};
  assign select = taken != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      older_q <= '1;
      taken_q <= '0;
    end else begin
      older_q <= older_next;
      taken_q <= taken;
    end
  end

  always_ff @(posedge clk) begin
    logic [6:0] stamp;
    logic       known;
    stamp = '0;
    known = 1'b0;
    for (int wave = 0; wave < WAVES; wave++) begin
      stamp = stamp | ({7{grant[wave]}} & next_stamp[wave]);
      known = known | (grant[wave] && next_known[wave]);
    end
    taken_stamp_q <= stamp;
    taken_known_q <= known;
  end

  // events
  assign hold_event = d_free && !d_cancel && (head_valid & head_ready & head_hold) != '0;
  assign idle_event = !select && !d_valid;

  assert property (@(posedge clk) disable iff (!rst_n || test_mode) $onehot0(grant));

  // the age matrix agrees with the ranks of the heads
  for (genvar first = 0; first < WAVES; first++) begin : g_order_first
    for (genvar second = 0; second < WAVES; second++) begin : g_order_second
      if (first != second) begin : g_pair
        assert property (@(posedge clk) disable iff (!rst_n || test_mode)
          !(head_valid[first] && head_valid[second]) || older[first][second] == arrived_first(head_stamp[first], head_stamp[second]));
      end
    end
  end

endmodule
