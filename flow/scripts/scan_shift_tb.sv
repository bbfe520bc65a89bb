`timescale 1ns/1ps

module scan_shift_tb;

  logic          clk = 1'b0;
  logic          rst_n = 1'b0;
  logic          pair_valid = 1'b0;
  logic [3:0]    pair_wave = '0;
  logic [127:0]  pair_data = '0;
  logic          lr_valid = 1'b0;
  logic [3:0]    lr_wave = '0;
  logic [4:0]    lr_reg = '0;
  logic [31:0]   lr_mask = '0;
  logic [1023:0] lr_data = '0;
  logic          credit_pair_valid;
  logic [3:0]    credit_pair_wave;
  logic          credit_lr;

  logic          opnd_p0_xvalid, opnd_p1_xvalid, opnd_p2_xvalid, opnd_p3_xvalid;
  logic          opnd_p0_yvalid, opnd_p1_yvalid, opnd_p2_yvalid, opnd_p3_yvalid;
  logic [5:0]    opnd_p0_xop, opnd_p1_xop, opnd_p2_xop, opnd_p3_xop;
  logic [5:0]    opnd_p0_yop, opnd_p1_yop, opnd_p2_yop, opnd_p3_yop;
  logic [3:0]    opnd_p0_wave, opnd_p1_wave, opnd_p2_wave, opnd_p3_wave;
  logic [7:0]    opnd_p0_mask, opnd_p1_mask, opnd_p2_mask, opnd_p3_mask;
  logic [255:0]  opnd_p0_x0, opnd_p0_x1, opnd_p0_x2, opnd_p0_y0, opnd_p0_y1, opnd_p0_y2;
  logic [255:0]  opnd_p1_x0, opnd_p1_x1, opnd_p1_x2, opnd_p1_y0, opnd_p1_y1, opnd_p1_y2;
  logic [255:0]  opnd_p2_x0, opnd_p2_x1, opnd_p2_x2, opnd_p2_y0, opnd_p2_y1, opnd_p2_y2;
  logic [255:0]  opnd_p3_x0, opnd_p3_x1, opnd_p3_x2, opnd_p3_y0, opnd_p3_y1, opnd_p3_y2;
  logic [255:0]  res_p0_x = '0, res_p0_y = '0, res_p1_x = '0, res_p1_y = '0;
  logic [255:0]  res_p2_x = '0, res_p2_y = '0, res_p3_x = '0, res_p3_y = '0;

  logic          hclk = 1'b0;
  logic          hresetn = 1'b0;
  logic          ahb_hsel = 1'b0;
  logic [11:0]   ahb_haddr = '0;
  logic [1:0]    ahb_htrans = '0;
  logic          ahb_hwrite = 1'b0;
  logic [2:0]    ahb_hsize = '0;
  logic [2:0]    ahb_hburst = '0;
  logic [3:0]    ahb_hprot = '0;
  logic [31:0]   ahb_hwdata = '0;
  logic          ahb_hready = 1'b1;
  logic [31:0]   ahb_hrdata;
  logic          ahb_hreadyout;
  logic          ahb_hresp;

  logic          test_clk = 1'b0;
  logic          test_mode = 1'b1;
  logic          scan_en = 1'b0;
  logic [15:0]   scan_in = '0;
  logic [15:0]   scan_out;

  seafarer_vrf dut (.*);

  // one test_clk period of 5 ns, high for the middle 2.5 ns; inputs move and scan_out
  // is strobed while the clock is low
  task automatic tick();
    #1.25 test_clk = 1'b1;
    #2.5 test_clk = 1'b0;
    #1.25;
  endtask

  // a shift round is five periods, one for each group in the order top, p3, p2, p1, p0
  task automatic shift_round(input logic [15:0] data);
    scan_in = data;
    repeat (5) tick();
    $display("R %b %b", data, scan_out);
  endtask

  task automatic capture();
    scan_en = 1'b0;
    tick();
    scan_en = 1'b1;
    $display("C %b", scan_out);
  endtask

  int rounds;
  int seed;

  initial begin
    if (!$value$plusargs("rounds=%d", rounds)) begin
      $fatal(1, "no +rounds given");
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    `include "faults.svh"
    `include "macros.svh"

    // the rotation registers start unknown, and a capture sets them to the top group
    #2.5;
    capture();
    capture();

    repeat (2 * rounds) shift_round(16'($urandom));
    capture();
    repeat (2 * rounds) shift_round(16'($urandom));
    $display("END");
    $finish;
  end

endmodule
