module ahb_master
  import seafarer_tb_pkg::*;
(
  input  logic        hclk,
  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [2:0]  hburst,
  output logic [3:0]  hprot,
  output logic [31:0] hwdata,
  input  logic        hready,
  input  logic [31:0] hrdata,
  input  logic        hresp
);
  timeunit 1ns;
  timeprecision 1ps;

  localparam int WAIT_LIMIT = 400;
  localparam logic [1:0] TRANS_IDLE = 2'b00;
  localparam logic [1:0] TRANS_NONSEQ = 2'b10;

  int errors;
  int transfers;
  logic data_phase;
  bit settled;

  initial begin
    errors = 0;
    transfers = 0;
    data_phase = 1'b0;
    settled = 1'b0;
    hsel = 1'b0;
    haddr = '0;
    htrans = TRANS_IDLE;
    hwrite = 1'b0;
    hsize = 3'd2;
    hburst = 3'd0;
    hprot = 4'b0011;
    hwdata = '0;
  end

  function automatic void fail(input string text);
    errors++;
    if (errors <= 20) $display("[%0t] ahb: %s", $realtime, text);
  endfunction

  // single transfer, idle before and after
  task automatic transfer(input bit write, input logic [11:0] address, input logic [2:0] size,
                          input logic [31:0] wdata, output logic [31:0] rdata, output bit error);
    int waits;
    bit error_started;

    @(negedge hclk);
    hsel = 1'b1;
    haddr = address;
    htrans = TRANS_NONSEQ;
    hwrite = write;
    hsize = size;
    hburst = 3'd0;
    hprot = 4'b0011;
    #(SAMPLE_DELAY);

    // an idle bus ends its IDLE transfer at once, except while the fabric comes out of its reset
    if (settled && hready !== 1'b1) fail($sformatf("wait state on an idle bus before a transfer to 0x%03h", address));
    waits = 0;
    while (hready !== 1'b1 && waits < WAIT_LIMIT) begin
      @(negedge hclk);
      #(SAMPLE_DELAY);
      waits++;
    end
    if (waits >= WAIT_LIMIT) fail($sformatf("address phase at 0x%03h never accepted", address));

    @(negedge hclk);
    data_phase = 1'b1;
    hsel = 1'b0;
    htrans = TRANS_IDLE;
    hwdata = write ? wdata : 32'h0;
    #(SAMPLE_DELAY);
    waits = 0;
    error_started = 1'b0;
    while (hready !== 1'b1 && waits < WAIT_LIMIT) begin
      if (hresp === 1'b1) error_started = 1'b1;
      else if (hresp !== 1'b0) fail("HRESP unknown during a wait state");
      else if (error_started) fail("HRESP fell inside an ERROR response");
      @(negedge hclk);
      #(SAMPLE_DELAY);
      waits++;
    end
    if (waits >= WAIT_LIMIT) fail($sformatf("data phase at 0x%03h never completed", address));

    rdata = hrdata;
    error = hresp === 1'b1;
    if (hresp !== 1'b0 && hresp !== 1'b1) fail("HRESP unknown at the end of a transfer");
    if (error && !error_started) fail($sformatf("one-cycle ERROR at 0x%03h", address));
    if (!error && error_started) fail($sformatf("ERROR first cycle without a second at 0x%03h", address));
    if (!write && !error && $isunknown(hrdata)) fail($sformatf("read data unknown at 0x%03h", address));
    data_phase = 1'b0;
    settled = 1'b1;
    transfers++;
  endtask

  // address phase of a read that gets ERROR, returning in the first cycle of the response
  task automatic error_first_cycle(input logic [11:0] address);
    int waits;
    @(negedge hclk);
    hsel = 1'b1;
    haddr = address;
    htrans = TRANS_NONSEQ;
    hwrite = 1'b0;
    hsize = 3'd2;
    #(SAMPLE_DELAY);
    waits = 0;
    while (hready !== 1'b1 && waits < WAIT_LIMIT) begin
      @(negedge hclk);
      #(SAMPLE_DELAY);
      waits++;
    end
    @(negedge hclk);
    hsel = 1'b0;
    htrans = TRANS_IDLE;
    #(SAMPLE_DELAY);
    if (hresp !== 1'b1 || hready !== 1'b0) begin
      fail($sformatf("read of 0x%03h: HRESP %b HREADYOUT %b, the first ERROR cycle expected", address, hresp, hready));
    end
    transfers++;
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] rdata, output bit error);
    transfer(1'b0, address, 3'd2, 32'h0, rdata, error);
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] wdata, output bit error);
    logic [31:0] unused;
    transfer(1'b1, address, 3'd2, wdata, unused, error);
  endtask

  // two reads back to back
  task automatic read_pair(input logic [11:0] first_address, input logic [11:0] second_address,
                           output logic [31:0] first_data, output logic [31:0] second_data,
                           output bit error);
    int waits;

    @(negedge hclk);
    hsel = 1'b1;
    haddr = first_address;
    htrans = TRANS_NONSEQ;
    hwrite = 1'b0;
    hsize = 3'd2;
    #(SAMPLE_DELAY);
    waits = 0;
    while (hready !== 1'b1 && waits < WAIT_LIMIT) begin
      @(negedge hclk);
      #(SAMPLE_DELAY);
      waits++;
    end

    @(negedge hclk);
    haddr = second_address;
    #(SAMPLE_DELAY);
    waits = 0;
    while (hready !== 1'b1 && waits < WAIT_LIMIT) begin
      @(negedge hclk);
      #(SAMPLE_DELAY);
      waits++;
    end
    first_data = hrdata;
    error = hresp !== 1'b0;

    @(negedge hclk);
    hsel = 1'b0;
    htrans = TRANS_IDLE;
    #(SAMPLE_DELAY);
    waits = 0;
    while (hready !== 1'b1 && waits < WAIT_LIMIT) begin
      @(negedge hclk);
      #(SAMPLE_DELAY);
      waits++;
    end
    if (waits >= WAIT_LIMIT) fail("back-to-back reads never completed");
    second_data = hrdata;
    error = error || hresp !== 1'b0;
    transfers += 2;
  endtask

endmodule
