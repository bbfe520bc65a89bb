package vrf_pkg;

  // sizes
  localparam int LANES = 8;
  localparam int PARTS = 4;
  localparam int WAVES = 16;
  localparam int VREGS = 32;
  localparam int BANKS = 4;
  localparam int SLOT_W = LANES * 32;
  localparam int ROW_W = 7;

  // result latency from the south edge to the partition input register
  localparam int FMA_LATENCY = 5;

  // pair word fields
  localparam int XOP_LSB = 0;
  localparam int YOP_LSB = 6;
  localparam int XDST_LSB = 12;
  localparam int YDST_LSB = 17;
  localparam int XSRC_LSB = 22;
  localparam int YSRC_LSB = 43;
  localparam int SRC_W = 7;
  localparam int SCALAR_LSB = 64;
  localparam int EXEC_LSB = 96;

  // source kinds
  localparam logic [1:0] SRC_NONE = 2'd0;
  localparam logic [1:0] SRC_VREG = 2'd1;
  localparam logic [1:0] SRC_SCALAR = 2'd2;

  // crossbar selects
  localparam logic [3:0] XB_RES_X = 4'd4;
  localparam logic [3:0] XB_RES_Y = 4'd5;
  localparam logic [3:0] XB_DLY_X = 4'd6;
  localparam logic [3:0] XB_DLY_Y = 4'd7;
  localparam logic [3:0] XB_SCALAR = 4'd8;

  // bank write sources
  localparam logic [2:0] WR_RES_X = 3'd0;
  localparam logic [2:0] WR_RES_Y = 3'd1;
  localparam logic [2:0] WR_DLY_X = 3'd2;
  localparam logic [2:0] WR_DLY_Y = 3'd3;
  localparam logic [2:0] WR_WBUF0 = 3'd4;
  localparam logic [2:0] WR_WBUF1 = 3'd5;
  localparam logic [2:0] WR_LR0 = 3'd6;
  localparam logic [2:0] WR_LR1 = 3'd7;

  // mode bits
  localparam int MODE_SPLIT_ALL = 0;
  localparam int MODE_NO_FORWARD = 1;
  localparam int MODE_COUNT_EN = 2;
  localparam logic [2:0] MODE_DEFAULT = 3'b100;

  // in-flight list depth: issue to the last possible bank write, with up to three cycles of write delay
  localparam int INFLIGHT_DEPTH = FMA_LATENCY + 5;

endpackage
