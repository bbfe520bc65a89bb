module part_fanout import vrf_pkg::*; (
  input  logic                                  clk,
  input  logic                                  rst_n,

  input  logic [BANKS-1:0]                      rd_en,
  input  logic [BANKS-1:0][6:0]                 rd_row,
  input  logic [5:0][3:0]                       xb_sel,
  input  logic [5:0]                            xb_load,
  input  logic [31:0]                           xb_scalar,
  input  logic                                  op_xvalid,
  input  logic                                  op_yvalid,
  input  logic [5:0]                            op_xop,
  input  logic [5:0]                            op_yop,
  input  logic [3:0]                            op_wave,
  input  logic [PARTS*LANES-1:0]                op_mask,
  input  logic [BANKS-1:0]                      wr_en,
  input  logic [BANKS-1:0][6:0]                 wr_row,
  input  logic [BANKS-1:0][2:0]                 wr_src,
  input  logic [BANKS-1:0][PARTS*LANES-1:0]     wr_mask,
  input  logic [1:0]                            wb_load,
  input  logic [1:0]                            wb_src,
  input  logic [1:0]                            res_en,
  input  logic [1:0]                            lr_load,

  output logic [PARTS-1:0][BANKS-1:0]           part_rd_en,
  output logic [PARTS-1:0][BANKS*7-1:0]         part_rd_row,
  output logic [PARTS-1:0][6*4-1:0]             part_xb_sel,
  output logic [PARTS-1:0][5:0]                 part_xb_load,
  output logic [PARTS-1:0][31:0]                part_xb_scalar,
  output logic [PARTS-1:0]                      part_op_xvalid,
  output logic [PARTS-1:0]                      part_op_yvalid,
  output logic [PARTS-1:0][5:0]                 part_op_xop,
  output logic [PARTS-1:0][5:0]                 part_op_yop,
  output logic [PARTS-1:0][3:0]                 part_op_wave,
  output logic [PARTS-1:0][LANES-1:0]           part_op_mask,
  output logic [PARTS-1:0][BANKS-1:0]           part_wr_en,
  output logic [PARTS-1:0][BANKS*7-1:0]         part_wr_row,
  output logic [PARTS-1:0][BANKS*3-1:0]         part_wr_src,
  output logic [PARTS-1:0][BANKS*LANES-1:0]     part_wr_mask,
  output logic [PARTS-1:0][1:0]                 part_wb_load,
  output logic [PARTS-1:0][1:0]                 part_wb_src,
  output logic [PARTS-1:0][1:0]                 part_res_en,
  output logic [PARTS-1:0][1:0]                 part_lr_load
);

  // one register copy per partition, so that each copy can be placed above its own partition
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      part_rd_en <= '0;
      part_xb_sel <= '0;
      part_xb_load <= '0;
      part_op_xvalid <= '0;
      part_op_yvalid <= '0;
      part_op_xop <= '0;
      part_op_yop <= '0;
      part_op_wave <= '0;
      part_op_mask <= '0;
      part_wr_en <= '0;
      part_wr_src <= '0;
      part_wb_load <= '0;
      part_wb_src <= '0;
      part_res_en <= '0;
      part_lr_load <= '0;
    end else begin
      for (int part = 0; part < PARTS; part++) begin
        part_rd_en[part] <= rd_en;
        part_xb_sel[part] <= xb_sel;
        part_xb_load[part] <= xb_load;
        part_op_xvalid[part] <= op_xvalid;
        part_op_yvalid[part] <= op_yvalid;
        part_op_xop[part] <= op_xop;
        part_op_yop[part] <= op_yop;
        part_op_wave[part] <= op_wave;
        part_op_mask[part] <= op_mask[LANES*part +: LANES];
        part_wr_en[part] <= wr_en;
        part_wr_src[part] <= wr_src;
        part_wb_load[part] <= wb_load;
        part_wb_src[part] <= wb_src;
        part_res_en[part] <= res_en;
        part_lr_load[part] <= lr_load;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int part = 0; part < PARTS; part++) begin
      part_rd_row[part] <= rd_row;
      part_xb_scalar[part] <= xb_scalar;
      part_wr_row[part] <= wr_row;
      for (int bank = 0; bank < BANKS; bank++) begin
        part_wr_mask[part][LANES*bank +: LANES] <= wr_mask[bank][LANES*part +: LANES];
      end
    end
  end

endmodule
