module operand_checker
  import seafarer_tb_pkg::*;
  import reference_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               judge,
  input  logic                               trace,
  input  logic                               pair_valid,
  input  logic [3:0]                         pair_wave,
  input  logic [127:0]                       pair_data,
  input  logic                               pair_timed,
  input  logic                               lr_valid,
  input  logic [3:0]                         lr_wave,
  input  logic [4:0]                         lr_reg,
  input  logic [31:0]                        lr_mask,
  input  logic [1023:0]                      lr_data,
  input  logic                               credit_pair_valid,
  input  logic                               credit_lr,
  input  logic [PARTS-1:0]                   opnd_xvalid,
  input  logic [PARTS-1:0]                   opnd_yvalid,
  input  logic [PARTS-1:0][5:0]              opnd_xop,
  input  logic [PARTS-1:0][5:0]              opnd_yop,
  input  logic [PARTS-1:0][3:0]              opnd_wave,
  input  logic [PARTS-1:0][LANES-1:0]        opnd_mask,
  input  logic [PARTS-1:0][5:0][SLOT_W-1:0]  opnd_slot
);
  timeunit 1ns;
  timeprecision 1ps;

  reference_file model;
  int unsigned cycle;
  bit in_reset;
  int unsigned reset_cycle;
  int unsigned release_cycle;

  initial begin
    model = new();
    cycle = 0;
    in_reset = 1'b0;
    reset_cycle = 0;
    release_cycle = 0;
  end

  always @(posedge clk) cycle <= cycle + 1;

  always @(negedge clk) begin
    south_t south;
    #(SAMPLE_DELAY);
    model.cycle = cycle;
    model.trace = trace === 1'b1;
    if (judge !== 1'b1) begin
      in_reset = 1'b0;
    end
    else if (rst_n !== 1'b1) begin
      if (!in_reset) begin
        model.forget_all();
        in_reset = 1'b1;
        reset_cycle = cycle;
      end
      else if (cycle >= reset_cycle + 1) begin
        if (opnd_xvalid !== '0 || opnd_yvalid !== '0) model.fail("an op left during core reset");
        if (credit_pair_valid !== 1'b0 || credit_lr !== 1'b0) model.fail("a credit came during core reset");
      end
    end
    else begin
      if (in_reset) release_cycle = cycle;
      in_reset = 1'b0;

      // the two-flop reset synchronizer cannot have released the credit logic yet
      if (cycle <= release_cycle + 2 && (credit_pair_valid === 1'b1 || credit_lr === 1'b1)) begin
        model.fail($sformatf("credit in cycle %0d, before the core reset can have ended (released in %0d)", cycle,
                             release_cycle));
      end
      if (pair_valid === 1'b1) model.record_sent_pair(int'(pair_wave), pair_t'(pair_data), pair_timed === 1'b1);
      if (lr_valid === 1'b1) model.record_sent_load(int'(lr_wave), int'(lr_reg), lr_mask, lr_data);
      south.xvalid = opnd_xvalid;
      south.yvalid = opnd_yvalid;
      south.xop = opnd_xop;
      south.yop = opnd_yop;
      south.wave = opnd_wave;
      south.mask = opnd_mask;
      south.slot = opnd_slot;
      model.observe(south);
      model.end_cycle();
    end
  end

endmodule
