module vrf_part import vrf_pkg::*; (
  input  logic                   clk,
  input  logic                   rst_n,
  output logic                   ready,
  input  logic [BANKS-1:0]       rd_en,
  input  logic [BANKS*7-1:0]     rd_row,
  input  logic [6*4-1:0]         xb_sel,
  input  logic [5:0]             xb_load,
  input  logic [31:0]            xb_scalar,
  input  logic                   op_xvalid,
  input  logic                   op_yvalid,
  input  logic [5:0]             op_xop,
  input  logic [5:0]             op_yop,
  input  logic [3:0]             op_wave,
  input  logic [LANES-1:0]       op_mask,
  input  logic [BANKS-1:0]       wr_en,
  input  logic [BANKS*7-1:0]     wr_row,
  input  logic [BANKS*3-1:0]     wr_src,
  input  logic [BANKS*LANES-1:0] wr_mask,
  input  logic [1:0]             wb_load,
  input  logic [1:0]             wb_src,
  input  logic [1:0]             res_en,
  input  logic [1:0]             lr_load,
  input  logic [LANES*32-1:0]    lr_data,
  output logic                   opnd_xvalid,
  output logic                   opnd_yvalid,
  output logic [5:0]             opnd_xop,
  output logic [5:0]             opnd_yop,
  output logic [3:0]             opnd_wave,
  output logic [LANES-1:0]       opnd_mask,
  output logic [LANES*32-1:0]    opnd_x0,
  output logic [LANES*32-1:0]    opnd_x1,
  output logic [LANES*32-1:0]    opnd_x2,
  output logic [LANES*32-1:0]    opnd_y0,
  output logic [LANES*32-1:0]    opnd_y1,
  output logic [LANES*32-1:0]    opnd_y2,
  input  logic [LANES*32-1:0]    res_x,
  input  logic [LANES*32-1:0]    res_y,
  input  logic                   test_mode,
  input  logic                   scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]            scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]            scan_out
);

  localparam int COLUMNS = LANES / 2;
  localparam int OP_W = 2 + 6 + 6 + 4 + LANES;

  logic rst_n_sync;

  // boundary registers, one copy per lane pair so that each select drives only its own column
  logic [COLUMNS-1:0][BANKS-1:0]            rd_en_q;
  logic [COLUMNS-1:0][BANKS-1:0][ROW_W-1:0] rd_row_q;
  logic [COLUMNS-1:0][5:0][3:0]             xb_sel_q;
  logic [COLUMNS-1:0][5:0]                  xb_load_q;
  logic [COLUMNS-1:0][BANKS-1:0]            wr_en_q;
  logic [COLUMNS-1:0][BANKS-1:0][ROW_W-1:0] wr_row_q;
  logic [COLUMNS-1:0][BANKS-1:0][7:0]       wr_hot_q;
  logic [COLUMNS-1:0][BANKS-1:0][1:0]       wr_mask_q;
  logic [COLUMNS-1:0][1:0]                  wb_load_q;
  logic [COLUMNS-1:0][1:0]                  wb_src_q;
  logic [COLUMNS-1:0][1:0]                  res_en_q;
  logic [31:0]                              scalar_q;
  logic [OP_W-1:0]                          op_r_q;

  // crossbar stage
  logic [COLUMNS-1:0][5:0][8:0]             xb_hot_q;
  logic [COLUMNS-1:0][5:0]                  xb_load_e_q;
  logic [COLUMNS-1:0][31:0]                 scalar_e_q;
  logic [OP_W-1:0]                          op_e_q;
  logic [OP_W-1:0]                          op_o_q;

  // results, load return, crossbar and slots
  logic [COLUMNS-1:0][1:0]                  res_loaded_q;
  logic [SLOT_W-1:0]                        res_x_q;
  logic [SLOT_W-1:0]                        res_y_q;
  logic [SLOT_W-1:0]                        dly_x_q;
  logic [SLOT_W-1:0]                        dly_y_q;
  logic [1:0][SLOT_W-1:0]                   lr_q;
  logic [BANKS-1:0][SLOT_W-1:0]             bank_data;
  logic [5:0][SLOT_W-1:0]                   slot_d;
  logic [5:0][SLOT_W-1:0]                   slot_q;

  reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (rst_n_sync)
  );

  assign ready = rst_n_sync;

  // control with reset
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      rd_en_q <= '0;
      xb_load_q <= '0;
      wr_en_q <= '0;
      wb_load_q <= '0;
      res_en_q <= '0;
      xb_load_e_q <= '0;
      res_loaded_q <= '0;
      op_r_q <= '0;
      op_e_q <= '0;
      op_o_q <= '0;
    end else begin
      for (int p = 0; p < COLUMNS; p++) begin
        rd_en_q[p] <= rd_en;
        xb_load_q[p] <= xb_load;
        wr_en_q[p] <= wr_en;
        wb_load_q[p] <= wb_load;
        res_en_q[p] <= res_en;
        xb_load_e_q[p] <= xb_load_q[p];
        res_loaded_q[p] <= res_en_q[p];
      end
      op_r_q <= {op_xvalid, op_yvalid, op_xop, op_yop, op_wave, op_mask};
      op_e_q <= op_r_q;
      op_o_q <= op_e_q;
    end
  end

  // addresses, selects and masks
  // the write source is decoded ahead of its register because each bit fans out to 64 data bits of one bank
  always_ff @(posedge clk) begin
    for (int p = 0; p < COLUMNS; p++) begin
      rd_row_q[p] <= rd_row;
      xb_sel_q[p] <= xb_sel;
      wr_row_q[p] <= wr_row;
      wb_src_q[p] <= wb_src;
      for (int b = 0; b < BANKS; b++) begin
        wr_hot_q[p][b] <= 8'h01 << wr_src[3*b +: 3];
        wr_mask_q[p][b] <= wr_mask[LANES*b + 2*p +: 2];
      end
    end
    scalar_q <= xb_scalar;
  end

  // select decode, reserved codes 9 to 15 read as the scalar
  always_ff @(posedge clk) begin
    for (int p = 0; p < COLUMNS; p++) begin
      for (int s = 0; s < 6; s++) begin
        xb_hot_q[p][s] <= xb_sel_q[p][s][3] ? 9'h100 : 9'h001 << xb_sel_q[p][s][2:0];
      end
      scalar_e_q[p] <= scalar_q;
    end
  end

  // result, delayed result and load-return registers
  for (genvar p = 0; p < COLUMNS; p++) begin : g_column
    gated_reg #(.WIDTH(64)) u_res_x (
      .clk     (clk),
      .en      (res_en_q[p][0]),
      .scan_en (scan_en),
      .d       (res_x[64*p +: 64]),
      .q       (res_x_q[64*p +: 64])
    );

    gated_reg #(.WIDTH(64)) u_res_y (
      .clk     (clk),
      .en      (res_en_q[p][1]),
      .scan_en (scan_en),
      .d       (res_y[64*p +: 64]),
      .q       (res_y_q[64*p +: 64])
    );

    gated_reg #(.WIDTH(64)) u_dly_x (
      .clk     (clk),
      .en      (res_loaded_q[p][0]),
      .scan_en (scan_en),
      .d       (res_x_q[64*p +: 64]),
      .q       (dly_x_q[64*p +: 64])
    );

    gated_reg #(.WIDTH(64)) u_dly_y (
      .clk     (clk),
      .en      (res_loaded_q[p][1]),
      .scan_en (scan_en),
      .d       (res_y_q[64*p +: 64]),
      .q       (dly_y_q[64*p +: 64])
    );

    // lr_load comes straight from the top's register and is not staged here
    for (genvar e = 0; e < 2; e++) begin : g_lr
      gated_reg #(.WIDTH(64)) u_entry (
        .clk     (clk),
        .en      (lr_load[e]),
        .scan_en (scan_en),
        .d       (lr_data[64*p +: 64]),
        .q       (lr_q[e][64*p +: 64])
      );
    end

    for (genvar s = 0; s < 6; s++) begin : g_slot
      gated_reg #(.WIDTH(64)) u_slot (
        .clk     (clk),
        .en      (xb_load_e_q[p][s]),
        .scan_en (scan_en),
        .d       (slot_d[s][64*p +: 64]),
        .q       (slot_q[s][64*p +: 64])
      );
    end
  end

  bank_array u_bank_array (
    .clk       (clk),
    .scan_en   (scan_en),
    .rd_en     (rd_en_q),
    .rd_row    (rd_row_q),
    .wr_en     (wr_en_q),
    .wr_row    (wr_row_q),
    .wr_select (wr_hot_q),
    .wr_mask   (wr_mask_q),
    .wb_load   (wb_load_q),
    .wb_src    (wb_src_q),
    .res_x     (res_x_q),
    .res_y     (res_y_q),
    .dly_x     (dly_x_q),
    .dly_y     (dly_y_q),
    .lr_entry0 (lr_q[0]),
    .lr_entry1 (lr_q[1]),
    .rd_data   (bank_data)
  );

  operand_xbar u_operand_xbar (
    .select    (xb_hot_q),
    .bank_data (bank_data),
    .res_x     (res_x_q),
    .res_y     (res_y_q),
    .dly_x     (dly_x_q),
    .dly_y     (dly_y_q),
    .scalar    (scalar_e_q),
    .slot_data (slot_d)
  );

  // south edge
  assign {opnd_xvalid, opnd_yvalid, opnd_xop, opnd_yop, opnd_wave, opnd_mask} = op_o_q;
  assign opnd_x0 = slot_q[0];
  assign opnd_x1 = slot_q[1];
  assign opnd_x2 = slot_q[2];
  assign opnd_y0 = slot_q[3];
  assign opnd_y1 = slot_q[4];
  assign opnd_y2 = slot_q[5];

  // scan is stitched in layout
  assign scan_out = '0;

endmodule
