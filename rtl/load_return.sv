module load_return import vrf_pkg::*; (
  input  logic                                 clk,
  input  logic                                 rst_n,

  input  logic                                 lr_valid,
  input  logic [3:0]                           lr_wave,
  input  logic [4:0]                           lr_reg,
  input  logic [31:0]                          lr_mask,
  output logic [1:0]                           lr_load,

  input  logic [BANKS-1:0]                     bank_taken,
  input  logic [INFLIGHT_DEPTH-1:0][1:0]       entry_valid,
  input  logic [INFLIGHT_DEPTH-1:0][1:0][3:0]  entry_wave,
  input  logic [INFLIGHT_DEPTH-1:0][1:0][4:0]  entry_reg,
  input  logic [INFLIGHT_DEPTH-1:0][1:0][1:0]  entry_delay,

  output logic [1:0]                           pending_valid,
  output logic [1:0][3:0]                      pending_wave,
  output logic [1:0][4:0]                      pending_reg,
  output logic [BANKS-1:0]                     starve_bank,

  output logic                                 write_valid,
  output logic                                 write_entry,
  output logic [1:0]                           write_bank,
  output logic [6:0]                           write_row,
  output logic [31:0]                          write_mask
);

  localparam int AGE_WRITE = FMA_LATENCY + 1;
  localparam logic [3:0] STARVE_WAIT = 4'd8;

  logic [1:0]       valid_q;
  logic [1:0][3:0]  wave_q;
  logic [1:0][4:0]  reg_q;
  logic [1:0][31:0] mask_q;
  logic [1:0][3:0]  wait_q;
  logic             oldest_q;

  // allocation: the sender holds a credit, so an entry is free
  logic             alloc;

  assign alloc = valid_q[0];
  assign lr_load[0] = lr_valid && !alloc;
  assign lr_load[1] = lr_valid && alloc;

  // an entry is written only after every result in flight for its register
  logic [1:0] in_flight;
  logic [1:0] writable;

  always_comb begin
    for (int entry = 0; entry < 2; entry++) begin
      in_flight[entry] = 1'b0;
      for (int age = 0; age < INFLIGHT_DEPTH; age++) begin
        for (int slot = 0; slot < 2; slot++) begin
          if (entry_valid[age][slot] && entry_wave[age][slot] == wave_q[entry] && entry_reg[age][slot] == reg_q[entry] && age <= AGE_WRITE + int'(entry_delay[age][slot])) begin
            in_flight[entry] = 1'b1;
          end
        end
      end
      writable[entry] = valid_q[entry] && !bank_taken[reg_q[entry][1:0]] && !in_flight[entry];
    end
  end

  always_comb begin
    write_valid = writable != 2'd0;
    write_entry = writable[oldest_q] ? oldest_q : !oldest_q;
    write_bank = reg_q[write_entry][1:0];
    write_row = {wave_q[write_entry], reg_q[write_entry][4:2]};
    write_mask = mask_q[write_entry];
  end

  // table
  logic [1:0] keep;
  logic [1:0] fill;

  always_comb begin
    for (int entry = 0; entry < 2; entry++) begin
      keep[entry] = valid_q[entry] && !(write_valid && write_entry == entry[0]);
    end
    fill = lr_load;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
      oldest_q <= 1'b0;
      wait_q <= '0;
    end else begin
      valid_q <= keep | fill;
      if (keep[0] && fill[1]) begin
        oldest_q <= 1'b0;
      end else if (keep[1] && fill[0]) begin
        oldest_q <= 1'b1;
      end else if (keep[1] && !keep[0]) begin
        oldest_q <= 1'b1;
      end else if (keep[0] && !keep[1]) begin
        oldest_q <= 1'b0;
      end
      for (int entry = 0; entry < 2; entry++) begin
        if (!valid_q[entry]) begin
          wait_q[entry] <= '0;
        end else if (wait_q[entry] != STARVE_WAIT) begin
          wait_q[entry] <= wait_q[entry] + 4'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 2; entry++) begin
      if (fill[entry]) begin
        wave_q[entry] <= lr_wave;
        reg_q[entry] <= lr_reg;
        mask_q[entry] <= lr_mask;
      end
    end
  end

  assign pending_valid = valid_q;
  assign pending_wave = wave_q;
  assign pending_reg = reg_q;

  always_comb begin
    starve_bank = '0;
    for (int entry = 0; entry < 2; entry++) begin
      if (valid_q[entry] && wait_q[entry] == STARVE_WAIT) begin
        starve_bank[reg_q[entry][1:0]] = 1'b1;
      end
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) !(lr_valid && valid_q == 2'b11));

endmodule
