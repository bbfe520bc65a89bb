module load_return import vrf_pkg::*; (
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 test_mode,

  input  logic                                 lr_valid,
  input  logic [3:0]                           lr_wave,
  input  logic [4:0]                           lr_reg,
  input  logic [31:0]                          lr_mask,
  output logic [1:0]                           lr_load,

  input  logic [BANKS-1:0]                     bank_taken_next,
  input  logic [INFLIGHT_DEPTH-1:0][1:0]       entry_valid,
  input  logic [INFLIGHT_DEPTH-1:0][3:0]       entry_wave,
  input  logic [INFLIGHT_DEPTH-1:0][1:0][4:0]  entry_reg,
  input  logic [INFLIGHT_DEPTH-1:0][1:0][1:0]  entry_delay,

  output logic [1:0][WAVES-1:0]                pending_wave,
  output logic [1:0][4:0]                      pending_reg,
  output logic [1:0]                           pending_written,
  output logic [BANKS-1:0]                     starve_bank,

  output logic                                 write_valid,
  output logic                                 write_entry,
  output logic [1:0]                           write_bank,
  output logic [6:0]                           write_row,
  output logic [31:0]                          write_mask
);

  localparam int AGE_WRITE = FMA_LATENCY + 1;
  localparam logic [3:0] STARVE_WAIT = 4'd8;

  // north register; the partitions load their entry from their own copy of the data a cycle later
  logic             north_valid_q;
  logic             north_entry_q;
  logic [3:0]       north_wave_q;
  logic [4:0]       north_reg_q;
  logic [31:0]      north_mask_q;

  logic [1:0]       valid_q;
  logic [1:0][3:0]  wave_q;
  logic [1:0][4:0]  reg_q;
  logic [1:0][31:0] mask_q;
  logic [1:0][3:0]  wait_q;
  logic             oldest_q;

  // allocation: the sender holds a credit, so an entry is free
  logic [1:0] occupied;
  logic       alloc;

  always_comb begin
    for (int entry = 0; entry < 2; entry++) begin
      occupied[entry] = valid_q[entry] || (north_valid_q && north_entry_q == entry[0]);
    end
  end

  assign alloc = occupied[0];
  assign lr_load[0] = lr_valid && !alloc;
  assign lr_load[1] = lr_valid && alloc;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      north_valid_q <= 1'b0;
    end else begin
      north_valid_q <= lr_valid;
    end
  end

  always_ff @(posedge clk) begin
    north_entry_q <= alloc;
    north_wave_q <= lr_wave;
    north_reg_q <= lr_reg;
    north_mask_q <= lr_mask;
  end

  // an entry is written only after every result in flight for its register; the check is made a cycle
  // ahead on the list as it will then be, for the two entries and for the one being loaded
  logic [2:0][3:0] check_wave;
  logic [2:0][4:0] check_reg;
  logic [2:0]      in_flight_next;

  assign check_wave = {north_wave_q, wave_q};
  assign check_reg = {north_reg_q, reg_q};

  always_comb begin
    for (int check = 0; check < 3; check++) begin
      logic [INFLIGHT_DEPTH-1:0][1:0] match;
      for (int age = 0; age < INFLIGHT_DEPTH; age++) begin
        for (int slot = 0; slot < 2; slot++) begin
          match[age][slot] = entry_valid[age][slot] && entry_wave[age] == check_wave[check] && entry_reg[age][slot] == check_reg[check]
                          && age < AGE_WRITE + int'(entry_delay[age][slot]);
        end
      end
      in_flight_next[check] = match != '0;
    end
  end

  // the write is decided from registers: whether each entry may be written is worked out a cycle ahead
  logic [1:0] writable_q;

  always_comb begin
    write_valid = writable_q != 2'd0;
    write_entry = writable_q[oldest_q] ? oldest_q : !oldest_q;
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
      fill[entry] = north_valid_q && north_entry_q == entry[0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
      oldest_q <= 1'b0;
      wait_q <= '0;
      writable_q <= '0;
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
        logic [1:0] bank_next;
        bank_next = fill[entry] ? north_reg_q[1:0] : reg_q[entry][1:0];
        writable_q[entry] <= (keep[entry] || fill[entry]) && !bank_taken_next[bank_next]
                          && !(fill[entry] ? in_flight_next[2] : in_flight_next[entry]);
        // the wait counts from the cycle in which the partitions load the entry
        if (fill[entry]) begin
          wait_q[entry] <= 4'd1;
        end else if (valid_q[entry] && wait_q[entry] != STARVE_WAIT) begin
          wait_q[entry] <= wait_q[entry] + 4'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 2; entry++) begin
      if (fill[entry]) begin
        wave_q[entry] <= north_wave_q;
        reg_q[entry] <= north_reg_q;
        mask_q[entry] <= north_mask_q;
      end
    end
  end

  // each pending entry's wave, one-hot, as the select reads it for every head
  logic [1:0][WAVES-1:0] pending_wave_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_wave_q <= '0;
    end else begin
      for (int entry = 0; entry < 2; entry++) begin
        for (int wave = 0; wave < WAVES; wave++) begin
          pending_wave_q[entry][wave] <= fill[entry] ? north_wave_q == wave[3:0] : keep[entry] && pending_wave_q[entry][wave];
        end
      end
    end
  end

  // the pending registers go to every landing pair's compare, from a copy of their own
  logic [1:0][4:0] pending_reg_q;

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 2; entry++) begin
      if (fill[entry]) begin
        pending_reg_q[entry] <= north_reg_q;
      end
    end
  end

  assign pending_wave = pending_wave_q;
  assign pending_reg = pending_reg_q;

  always_comb begin
    for (int entry = 0; entry < 2; entry++) begin
      pending_written[entry] = write_valid && write_entry == entry[0];
    end
  end

  // the banks held for a starving entry come from a register, being set a cycle ahead
  logic [BANKS-1:0] starve_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      starve_q <= '0;
    end else begin
      for (int bank = 0; bank < BANKS; bank++) begin
        logic [1:0] starving;
        for (int entry = 0; entry < 2; entry++) begin
          starving[entry] = keep[entry] && reg_q[entry][1:0] == bank[1:0]
                         && wait_q[entry] >= STARVE_WAIT - 4'd1;
        end
        starve_q[bank] <= starving != 2'd0;
      end
    end
  end

  assign starve_bank = starve_q;

  assert property (@(posedge clk) disable iff (!rst_n || test_mode) !(lr_valid && occupied == 2'b11));

endmodule
