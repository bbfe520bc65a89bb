`timescale 1ns/1ps

module reset_x_tb;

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
  logic [2:0]    ahb_hsize = 3'd2;
  logic [2:0]    ahb_hburst = '0;
  logic [3:0]    ahb_hprot = 4'b0011;
  logic [31:0]   ahb_hwdata = '0;
  logic          ahb_hready;
  logic [31:0]   ahb_hrdata;
  logic          ahb_hreadyout;
  logic          ahb_hresp;

  logic          test_clk = 1'b0;
  logic          test_mode = 1'b0;
  logic          scan_en = 1'b0;
  logic [15:0]   scan_in = '0;
  logic [15:0]   scan_out;

  seafarer_vrf dut (.*);

  // the block is the only AHB-Lite slave
  assign ahb_hready = ahb_hreadyout;

  always #0.58825 clk = !clk;
  always #1.0 hclk = !hclk;

  // unknown control outputs
  logic core_out_of_reset = 1'b0;
  logic fabric_out_of_reset = 1'b0;
  int   core_cycles = 0;
  int   fabric_cycles = 0;
  int   unknowns = 0;
  int   bad_reads = 0;

  `define EXPECT_KNOWN(signal) \
    if ($isunknown(signal)) begin \
      unknowns++; \
      if (unknowns <= 20) $display("reset x: %s is %b at %0.3f ns", `"signal`", signal, $realtime); \
    end

  always @(negedge clk) begin
    if (core_out_of_reset) begin
      core_cycles++;
      `EXPECT_KNOWN(credit_pair_valid)
      `EXPECT_KNOWN(credit_pair_wave)
      `EXPECT_KNOWN(credit_lr)
      `EXPECT_KNOWN(opnd_p0_xvalid)
      `EXPECT_KNOWN(opnd_p0_yvalid)
      `EXPECT_KNOWN(opnd_p0_xop)
      `EXPECT_KNOWN(opnd_p0_yop)
      `EXPECT_KNOWN(opnd_p0_wave)
      `EXPECT_KNOWN(opnd_p0_mask)
      `EXPECT_KNOWN(opnd_p1_xvalid)
      `EXPECT_KNOWN(opnd_p1_yvalid)
      `EXPECT_KNOWN(opnd_p1_xop)
      `EXPECT_KNOWN(opnd_p1_yop)
      `EXPECT_KNOWN(opnd_p1_wave)
      `EXPECT_KNOWN(opnd_p1_mask)
      `EXPECT_KNOWN(opnd_p2_xvalid)
      `EXPECT_KNOWN(opnd_p2_yvalid)
      `EXPECT_KNOWN(opnd_p2_xop)
      `EXPECT_KNOWN(opnd_p2_yop)
      `EXPECT_KNOWN(opnd_p2_wave)
      `EXPECT_KNOWN(opnd_p2_mask)
      `EXPECT_KNOWN(opnd_p3_xvalid)
      `EXPECT_KNOWN(opnd_p3_yvalid)
      `EXPECT_KNOWN(opnd_p3_xop)
      `EXPECT_KNOWN(opnd_p3_yop)
      `EXPECT_KNOWN(opnd_p3_wave)
      `EXPECT_KNOWN(opnd_p3_mask)
    end
  end

  always @(negedge hclk) begin
    if (fabric_out_of_reset) begin
      fabric_cycles++;
      `EXPECT_KNOWN(ahb_hreadyout)
      `EXPECT_KNOWN(ahb_hresp)
    end
  end

  // credits and a little traffic: one legal pair for each of four waves and a load return
  int pair_credits [16];
  int load_credits = 0;
  int pairs_sent = 0;
  int loads_sent = 0;
  int operands_seen = 0;

  always @(negedge clk) begin
    if (core_out_of_reset) begin
      if (credit_pair_valid === 1'b1) begin
        pair_credits[credit_pair_wave]++;
      end
      if (credit_lr === 1'b1) begin
        load_credits++;
      end
      operands_seen += int'(opnd_p0_xvalid === 1'b1) + int'(opnd_p0_yvalid === 1'b1);
    end
  end

  function automatic logic [127:0] make_pair(input logic [3:0] wave);
    logic [127:0] pair;
    pair = '0;
    pair[5:0] = 6'd1;
    pair[11:6] = 6'd2;
    pair[16:12] = 5'd8;
    pair[21:17] = 5'd9;
    pair[28:22] = {2'd1, 5'd0};
    pair[35:29] = {2'd1, 5'd1};
    pair[42:36] = {2'd2, 5'd0};
    pair[49:43] = {2'd1, 5'd2};
    pair[56:50] = {2'd1, 5'd3};
    pair[95:64] = 32'h0000_1234 + 32'(wave);
    pair[127:96] = 32'hffff_ffff;
    return pair;
  endfunction

  task automatic send_traffic();
    for (int wave = 0; wave < 4; wave++) begin
      @(negedge clk);
      while (pair_credits[wave] == 0) @(negedge clk);
      pair_credits[wave]--;
      pair_valid = 1'b1;
      pair_wave = 4'(wave);
      pair_data = make_pair(4'(wave));
      pairs_sent++;
    end
    @(negedge clk);
    pair_valid = 1'b0;
    while (load_credits == 0) @(negedge clk);
    load_credits--;
    lr_valid = 1'b1;
    lr_wave = 4'd5;
    lr_reg = 5'd3;
    lr_mask = 32'hffff_ffff;
    lr_data = {32{32'h5a5a_0000}};
    loads_sent++;
    @(negedge clk);
    lr_valid = 1'b0;
  endtask

  // one read transfer; hreadyout is sampled just before each rising edge
  task automatic ahb_read(input logic [11:0] address);
    int waits;
    logic ready;
    logic [31:0] data;
    logic response;
    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    waits = 0;
    do begin
      #0.9 ready = ahb_hreadyout;
      @(negedge hclk);
      waits++;
    end while (ready !== 1'b1 && waits < 200);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    do begin
      #0.9;
      ready = ahb_hreadyout;
      data = ahb_hrdata;
      response = ahb_hresp;
      @(negedge hclk);
      waits++;
    end while (ready !== 1'b1 && waits < 400);
    $display("reset x: read of 0x%03h gave %h, hresp %b, after %0d cycles", address, data, response, waits);
    if (ready !== 1'b1 || response !== 1'b0) begin
      bad_reads++;
    end
  endtask

  initial begin
    // the core reset ends first, and the fabric reset ends while the core comes up
    repeat (20) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    core_out_of_reset = 1'b1;
    repeat (3) @(negedge hclk);
    hresetn = 1'b1;
    @(negedge hclk);
    fabric_out_of_reset = 1'b1;

    fork
      send_traffic();
      begin
        ahb_read(12'h000);
        ahb_read(12'h008);
      end
    join
    repeat (40) @(negedge clk);
    ahb_read(12'h104);
    repeat (40) @(negedge clk);

    if (pairs_sent != 4 || loads_sent != 1) begin
      $error("reset x: the block granted too few credits (%0d pairs and %0d load returns sent)", pairs_sent, loads_sent);
    end
    if (bad_reads != 0) begin
      $error("reset x: %0d register reads did not end with OKAY", bad_reads);
    end
    if (unknowns != 0) begin
      $error("reset x: %0d unknown control outputs after reset", unknowns);
    end
    if (pairs_sent == 4 && loads_sent == 1 && bad_reads == 0 && unknowns == 0) begin
      $display("reset x: pass, %0d core and %0d fabric cycles after reset, %0d pairs, %0d operand valids on p0",
               core_cycles, fabric_cycles, pairs_sent, operands_seen);
    end
    $finish;
  end

  // watchdog
  initial begin
    #5000;
    $error("reset x: the run did not finish within 5 us");
    $finish;
  end

endmodule
