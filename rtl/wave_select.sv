module wave_select import vrf_pkg::*; (
  input  logic             clk,
  input  logic             rst_n,

  input  logic [WAVES-1:0] head_valid,
  input  logic [WAVES-1:0] head_ready,
  input  logic [WAVES-1:0] head_hold,
  input  logic [WAVES-1:0] head_new,
  input  logic             d_valid,
  input  logic             d_free,

  output logic [WAVES-1:0] grant,
  output logic             select,
  output logic             hold_event,
  output logic             idle_event
);

  localparam int PAIRS = WAVES * (WAVES - 1) / 2;

  function automatic int pair_index(int first, int second);
    return first * WAVES - first * (first + 1) / 2 + second - first - 1;
  endfunction

  // one bit per pair of waves i < j, set when head i became its wave's head before head j
  logic [PAIRS-1:0]            older_q;
  logic [WAVES-1:0][WAVES-1:0] older;
  logic [WAVES-1:0]            eligible;

  // the wave selected in the previous cycle counts as the youngest until the matrix has taken it in
  logic [WAVES-1:0] taken_q;

  always_comb begin
    for (int first = 0; first < WAVES; first++) begin
      for (int second = 0; second < WAVES; second++) begin
        if (first == second) begin
          older[first][second] = 1'b0;
        end else if (taken_q[second] || taken_q[first]) begin
          older[first][second] = taken_q[second];
        end else if (first < second) begin
          older[first][second] = older_q[pair_index(first, second)];
        end else begin
          older[first][second] = !older_q[pair_index(second, first)];
        end
      end
    end
  end

  assign eligible = head_valid & head_ready & ~head_hold;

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

  assign select = d_free && grant != '0;

  // a wave that was selected or that gets a new head after being empty becomes the youngest,
  // and of two such waves the lower one is older
  logic [WAVES-1:0] renewed;

  assign renewed = taken_q | head_new;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken_q <= '0;
      older_q <= '1;
    end else begin
      taken_q <= {WAVES{select}} & grant;
      for (int first = 0; first < WAVES; first++) begin
        for (int second = first + 1; second < WAVES; second++) begin
          if (renewed[second]) begin
            older_q[pair_index(first, second)] <= 1'b1;
          end else if (renewed[first]) begin
            older_q[pair_index(first, second)] <= 1'b0;
          end
        end
      end
    end
  end

  assign hold_event = d_free && (head_valid & head_ready & head_hold) != '0;
  assign idle_event = !select && !d_valid;

endmodule
