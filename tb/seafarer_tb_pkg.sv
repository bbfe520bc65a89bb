package seafarer_tb_pkg;
  timeunit 1ns;
  timeprecision 1ps;

  // sizes
  localparam int LANES = 8;
  localparam int PARTS = 4;
  localparam int WAVES = 16;
  localparam int VREGS = 32;
  localparam int BANKS = 4;
  localparam int WAVE_LANES = LANES * PARTS;
  localparam int SLOT_W = LANES * 32;
  localparam int FMA_LATENCY = 5;
  localparam int PAIR_CREDITS = 8;
  localparam int LR_CREDITS = 2;
  localparam int WBUF_ENTRIES = 2;

  // outputs are sampled this long after the falling edge that drives the inputs
  localparam realtime SAMPLE_DELAY = 0.05;

  // source kinds
  localparam logic [1:0] KIND_NONE = 2'd0;
  localparam logic [1:0] KIND_VREG = 2'd1;
  localparam logic [1:0] KIND_SCALAR = 2'd2;
  localparam logic [1:0] KIND_SPARE = 2'd3;

  // register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_MODE = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_CYCLES = 12'h100;
  localparam logic [11:0] ADDR_PAIRS = 12'h104;
  localparam logic [11:0] ADDR_SPLITS = 12'h108;
  localparam logic [11:0] ADDR_FORWARDS = 12'h10C;
  localparam logic [11:0] ADDR_LR_WRITES = 12'h110;
  localparam logic [11:0] ADDR_HOLD_WBUF = 12'h114;
  localparam logic [11:0] ADDR_IDLE = 12'h118;
  localparam logic [31:0] BLOCK_ID = 32'h5EAF_0001;
  localparam logic [31:0] MODE_DEFAULT = 32'h0000_0004;

  // mode bits
  localparam int MODE_SPLIT_ALL = 0;
  localparam int MODE_NO_FORWARD = 1;
  localparam int MODE_COUNT_EN = 2;

  // pair word, most significant field first
  typedef struct packed {
    logic [31:0] exec;
    logic [31:0] scalar;
    logic [6:0] ysrc2;
    logic [6:0] ysrc1;
    logic [6:0] ysrc0;
    logic [6:0] xsrc2;
    logic [6:0] xsrc1;
    logic [6:0] xsrc0;
    logic [4:0] ydst;
    logic [4:0] xdst;
    logic [5:0] yop;
    logic [5:0] xop;
  } pair_t;

  typedef enum logic {ITEM_PAIR, ITEM_LOAD} item_kind_t;

  // one entry of a wave's program
  typedef struct {
    int wave;
    item_kind_t kind;
    pair_t pair;
    logic timed;
    logic [4:0] load_reg;
    logic [31:0] load_mask;
    logic [1023:0] load_data;
    int serial;
  } item_t;

  function automatic logic [6:0] vector_source(input int register_index);
    return {KIND_VREG, 5'(register_index)};
  endfunction

  function automatic logic [6:0] scalar_source();
    return {KIND_SCALAR, 5'd0};
  endfunction

  function automatic logic [6:0] no_source();
    return 7'd0;
  endfunction

  // slot s: 0..2 are x0..x2, 3..5 are y0..y2
  function automatic logic [6:0] source_of(input pair_t pair, input int slot);
    case (slot)
      0: return pair.xsrc0;
      1: return pair.xsrc1;
      2: return pair.xsrc2;
      3: return pair.ysrc0;
      4: return pair.ysrc1;
      default: return pair.ysrc2;
    endcase
  endfunction

  function automatic logic [5:0] op_of(input pair_t pair, input int side);
    return side == 0 ? pair.xop : pair.yop;
  endfunction

  function automatic logic [4:0] dst_of(input pair_t pair, input int side);
    return side == 0 ? pair.xdst : pair.ydst;
  endfunction

  function automatic bit is_vector(input logic [6:0] source);
    return source[6:5] == KIND_VREG;
  endfunction

  // op code bit i tells the pipe model whether source i feeds the result, because a slot of kind none
  // holds no defined value.
  function automatic logic [5:0] make_op(input logic [6:0] source0, input logic [6:0] source1,
                                         input logic [6:0] source2, input logic [2:0] variety);
    logic [5:0] op;
    op[0] = source0[6:5] == KIND_VREG || source0[6:5] == KIND_SCALAR;
    op[1] = source1[6:5] == KIND_VREG || source1[6:5] == KIND_SCALAR;
    op[2] = source2[6:5] == KIND_VREG || source2[6:5] == KIND_SCALAR;
    op[5:3] = variety;
    if (op == 6'd0) op[3] = 1'b1;
    return op;
  endfunction

  // fma pipe result of one lane
  function automatic logic [31:0] fma_lane(input logic [5:0] op, input logic [31:0] a, input logic [31:0] b,
                                           input logic [31:0] c, input int lane);
    logic [31:0] factor0;
    logic [31:0] factor1;
    logic [31:0] addend;
    factor0 = op[0] ? a : 32'd0;
    factor1 = op[1] ? b : 32'd1;
    addend = op[2] ? c : 32'd0;
    return factor0 * factor1 + addend + 32'(op) * 32'h9E37_79B9 + 32'(lane) * 32'h0100_0193;
  endfunction

  // own generator, so both simulators draw the same stream
  function automatic logic [31:0] draw(inout logic [63:0] state);
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    return state[63:32] ^ state[31:0];
  endfunction

  function automatic int draw_below(inout logic [63:0] state, input int limit);
    return int'(draw(state) % 32'(limit));
  endfunction

  // distinct vector registers that an op reads in each bank
  function automatic int bank_reads(input pair_t pair, input int side, input int bank);
    logic [31:0] seen;
    int count;
    seen = '0;
    count = 0;
    if (op_of(pair, side) == 6'd0) return 0;
    for (int slot = 3 * side; slot < 3 * side + 3; slot++) begin
      logic [6:0] source;
      source = source_of(pair, slot);
      if (is_vector(source) && source[1:0] == 2'(bank) && !seen[source[4:0]]) begin
        seen[source[4:0]] = 1'b1;
        count++;
      end
    end
    return count;
  endfunction

  // crossbar cycles an op needs on its own
  function automatic int read_cycles(input pair_t pair, input int side);
    int cycles;
    cycles = 1;
    for (int bank = 0; bank < BANKS; bank++) begin
      if (bank_reads(pair, side, bank) > cycles) cycles = bank_reads(pair, side, bank);
    end
    return cycles;
  endfunction

  // the n-th distinct register of a bank within an op is read in the op's n-th crossbar cycle
  function automatic int source_group(input pair_t pair, input int slot);
    logic [6:0] source;
    logic [31:0] seen;
    int group;
    source = source_of(pair, slot);
    seen = '0;
    group = 0;
    for (int earlier = 3 * (slot / 3); earlier <= slot; earlier++) begin
      logic [6:0] other;
      other = source_of(pair, earlier);
      if (!is_vector(other) || other[1:0] != source[1:0]) continue;
      if (other[4:0] == source[4:0]) return group;
      if (!seen[other[4:0]]) begin
        seen[other[4:0]] = 1'b1;
        group++;
      end
    end
    return group;
  endfunction

endpackage
