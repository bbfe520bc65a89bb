module bank_array import vrf_pkg::*; (
  input  logic                                   clk,
  input  logic                                   scan_en,
  input  logic [LANES/2-1:0][BANKS-1:0]          rd_en,
  input  logic [LANES/2-1:0][BANKS-1:0][ROW_W-1:0] rd_row,
  input  logic [LANES/2-1:0][BANKS-1:0]          wr_en,
  input  logic [LANES/2-1:0][BANKS-1:0][ROW_W-1:0] wr_row,
  input  logic [LANES/2-1:0][BANKS-1:0][7:0]     wr_select,
  input  logic [LANES/2-1:0][BANKS-1:0][1:0]     wr_mask,
  input  logic [LANES/2-1:0][1:0]                wb_load,
  input  logic [LANES/2-1:0][1:0]                wb_src,
  input  logic [SLOT_W-1:0]                      res_x,
  input  logic [SLOT_W-1:0]                      res_y,
  input  logic [SLOT_W-1:0]                      dly_x,
  input  logic [SLOT_W-1:0]                      dly_y,
  input  logic [SLOT_W-1:0]                      lr_entry0,
  input  logic [SLOT_W-1:0]                      lr_entry1,
  output logic [BANKS-1:0][SLOT_W-1:0]           rd_data
);

  logic [LANES/2-1:0][BANKS-1:0][63:0] write_data;
  logic [LANES/2-1:0][BANKS-1:0][63:0] write_mask;
  logic [LANES/2-1:0][1:0][63:0]       wbuf_d;
  logic [LANES/2-1:0][1:0][63:0]       wbuf_q;

  // write buffer
  always_comb begin
    for (int p = 0; p < LANES / 2; p++) begin
      for (int e = 0; e < 2; e++) begin
        wbuf_d[p][e] = wb_src[p][e] ? dly_y[64*p +: 64] : dly_x[64*p +: 64];
      end
    end
  end

  for (genvar p = 0; p < LANES / 2; p++) begin : g_column
    for (genvar e = 0; e < 2; e++) begin : g_wbuf
      gated_reg #(.WIDTH(64)) u_entry (
        .clk     (clk),
        .en      (wb_load[p][e]),
        .scan_en (scan_en),
        .d       (wbuf_d[p][e]),
        .q       (wbuf_q[p][e])
      );
    end
  end

  // write data and lane masks
  always_comb begin
    for (int p = 0; p < LANES / 2; p++) begin
      for (int b = 0; b < BANKS; b++) begin
        write_data[p][b] = ({64{wr_select[p][b][WR_RES_X]}} & res_x[64*p +: 64])
                         | ({64{wr_select[p][b][WR_RES_Y]}} & res_y[64*p +: 64])
                         | ({64{wr_select[p][b][WR_DLY_X]}} & dly_x[64*p +: 64])
                         | ({64{wr_select[p][b][WR_DLY_Y]}} & dly_y[64*p +: 64])
                         | ({64{wr_select[p][b][WR_WBUF0]}} & wbuf_q[p][0])
                         | ({64{wr_select[p][b][WR_WBUF1]}} & wbuf_q[p][1])
                         | ({64{wr_select[p][b][WR_LR0]}} & lr_entry0[64*p +: 64])
                         | ({64{wr_select[p][b][WR_LR1]}} & lr_entry1[64*p +: 64]);
        write_mask[p][b] = {{32{wr_mask[p][b][1]}}, {32{wr_mask[p][b][0]}}};
      end
    end
  end

  // lane pair 0
  sram_1r1w_128x64 u_bank0_col0 (
    .clk   (clk),
    .ren   (rd_en[0][0]),
    .raddr (rd_row[0][0]),
    .rdata (rd_data[0][63:0]),
    .wen   (wr_en[0][0]),
    .waddr (wr_row[0][0]),
    .wdata (write_data[0][0]),
    .wmask (write_mask[0][0])
  );

  sram_1r1w_128x64 u_bank1_col0 (
    .clk   (clk),
    .ren   (rd_en[0][1]),
    .raddr (rd_row[0][1]),
    .rdata (rd_data[1][63:0]),
    .wen   (wr_en[0][1]),
    .waddr (wr_row[0][1]),
    .wdata (write_data[0][1]),
    .wmask (write_mask[0][1])
  );

  sram_1r1w_128x64 u_bank2_col0 (
    .clk   (clk),
    .ren   (rd_en[0][2]),
    .raddr (rd_row[0][2]),
    .rdata (rd_data[2][63:0]),
    .wen   (wr_en[0][2]),
    .waddr (wr_row[0][2]),
    .wdata (write_data[0][2]),
    .wmask (write_mask[0][2])
  );

  sram_1r1w_128x64 u_bank3_col0 (
    .clk   (clk),
    .ren   (rd_en[0][3]),
    .raddr (rd_row[0][3]),
    .rdata (rd_data[3][63:0]),
    .wen   (wr_en[0][3]),
    .waddr (wr_row[0][3]),
    .wdata (write_data[0][3]),
    .wmask (write_mask[0][3])
  );

  // lane pair 1
  sram_1r1w_128x64 u_bank0_col1 (
    .clk   (clk),
    .ren   (rd_en[1][0]),
    .raddr (rd_row[1][0]),
    .rdata (rd_data[0][127:64]),
    .wen   (wr_en[1][0]),
    .waddr (wr_row[1][0]),
    .wdata (write_data[1][0]),
    .wmask (write_mask[1][0])
  );

  sram_1r1w_128x64 u_bank1_col1 (
    .clk   (clk),
    .ren   (rd_en[1][1]),
    .raddr (rd_row[1][1]),
    .rdata (rd_data[1][127:64]),
    .wen   (wr_en[1][1]),
    .waddr (wr_row[1][1]),
    .wdata (write_data[1][1]),
    .wmask (write_mask[1][1])
  );

  sram_1r1w_128x64 u_bank2_col1 (
    .clk   (clk),
    .ren   (rd_en[1][2]),
    .raddr (rd_row[1][2]),
    .rdata (rd_data[2][127:64]),
    .wen   (wr_en[1][2]),
    .waddr (wr_row[1][2]),
    .wdata (write_data[1][2]),
    .wmask (write_mask[1][2])
  );

  sram_1r1w_128x64 u_bank3_col1 (
    .clk   (clk),
    .ren   (rd_en[1][3]),
    .raddr (rd_row[1][3]),
    .rdata (rd_data[3][127:64]),
    .wen   (wr_en[1][3]),
    .waddr (wr_row[1][3]),
    .wdata (write_data[1][3]),
    .wmask (write_mask[1][3])
  );

  // lane pair 2
  sram_1r1w_128x64 u_bank0_col2 (
    .clk   (clk),
    .ren   (rd_en[2][0]),
    .raddr (rd_row[2][0]),
    .rdata (rd_data[0][191:128]),
    .wen   (wr_en[2][0]),
    .waddr (wr_row[2][0]),
    .wdata (write_data[2][0]),
    .wmask (write_mask[2][0])
  );

  sram_1r1w_128x64 u_bank1_col2 (
    .clk   (clk),
    .ren   (rd_en[2][1]),
    .raddr (rd_row[2][1]),
    .rdata (rd_data[1][191:128]),
    .wen   (wr_en[2][1]),
    .waddr (wr_row[2][1]),
    .wdata (write_data[2][1]),
    .wmask (write_mask[2][1])
  );

  sram_1r1w_128x64 u_bank2_col2 (
    .clk   (clk),
    .ren   (rd_en[2][2]),
    .raddr (rd_row[2][2]),
    .rdata (rd_data[2][191:128]),
    .wen   (wr_en[2][2]),
    .waddr (wr_row[2][2]),
    .wdata (write_data[2][2]),
    .wmask (write_mask[2][2])
  );

  sram_1r1w_128x64 u_bank3_col2 (
    .clk   (clk),
    .ren   (rd_en[2][3]),
    .raddr (rd_row[2][3]),
    .rdata (rd_data[3][191:128]),
    .wen   (wr_en[2][3]),
    .waddr (wr_row[2][3]),
    .wdata (write_data[2][3]),
    .wmask (write_mask[2][3])
  );

  // lane pair 3
  sram_1r1w_128x64 u_bank0_col3 (
    .clk   (clk),
    .ren   (rd_en[3][0]),
    .raddr (rd_row[3][0]),
    .rdata (rd_data[0][255:192]),
    .wen   (wr_en[3][0]),
    .waddr (wr_row[3][0]),
    .wdata (write_data[3][0]),
    .wmask (write_mask[3][0])
  );

  sram_1r1w_128x64 u_bank1_col3 (
    .clk   (clk),
    .ren   (rd_en[3][1]),
    .raddr (rd_row[3][1]),
    .rdata (rd_data[1][255:192]),
    .wen   (wr_en[3][1]),
    .waddr (wr_row[3][1]),
    .wdata (write_data[3][1]),
    .wmask (write_mask[3][1])
  );

  sram_1r1w_128x64 u_bank2_col3 (
    .clk   (clk),
    .ren   (rd_en[3][2]),
    .raddr (rd_row[3][2]),
    .rdata (rd_data[2][255:192]),
    .wen   (wr_en[3][2]),
    .waddr (wr_row[3][2]),
    .wdata (write_data[3][2]),
    .wmask (write_mask[3][2])
  );

  sram_1r1w_128x64 u_bank3_col3 (
    .clk   (clk),
    .ren   (rd_en[3][3]),
    .raddr (rd_row[3][3]),
    .rdata (rd_data[3][255:192]),
    .wen   (wr_en[3][3]),
    .waddr (wr_row[3][3]),
    .wdata (write_data[3][3]),
    .wmask (write_mask[3][3])
  );

endmodule
