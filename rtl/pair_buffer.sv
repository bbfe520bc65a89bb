module pair_buffer import vrf_pkg::*; (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  input  logic                        pair_valid,
  input  logic [3:0]                  pair_wave,
  input  logic [127:0]                pair_data,

  input  logic [WAVES-1:0]            grant,
  input  logic                        select,

  output logic [WAVES-1:0]            head_valid,
  output logic [WAVES-1:0][127:0]     head_pair,
  output logic [WAVES-1:0]            head_new,
  output logic [127:0]                select_pair
);

  // input capture, with the wave also kept one-hot for the per-wave logic
  logic             capture_valid_q;
  logic [3:0]       capture_wave_q;
  logic [WAVES-1:0] capture_hot_q;
  logic [127:0]     capture_data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_valid_q <= 1'b0;
      capture_hot_q <= '0;
    end else begin
      capture_valid_q <= pair_valid;
      for (int wave = 0; wave < WAVES; wave++) begin
        capture_hot_q[wave] <= pair_valid && pair_wave == wave[3:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    capture_wave_q <= pair_wave;
    capture_data_q <= pair_data;
  end

  // queue state per wave
  logic [WAVES-1:0][127:0] head0_q;
  logic [WAVES-1:0][127:0] head1_q;
  logic [WAVES-1:0]        head0_valid_q;
  logic [WAVES-1:0]        head1_valid_q;
  logic [WAVES-1:0][2:0]   write_ptr_q;
  logic [WAVES-1:0][2:0]   read_ptr_q;
  logic [WAVES-1:0][3:0]   stored_q;
  logic [WAVES-1:0]        refill_hot_q;

  logic [127:0]            ram_data;
  logic                    ram_read;
  logic [6:0]              ram_read_addr;

  // per-wave moves
  logic [WAVES-1:0] taken;
  logic [WAVES-1:0] arriving;
  logic [WAVES-1:0] landing;
  logic [WAVES-1:0] bypass;
  logic [WAVES-1:0] reading;
  logic [WAVES-1:0] keep0;

  always_comb begin
    for (int wave = 0; wave < WAVES; wave++) begin
      logic [1:0] remaining;
      taken[wave] = select & grant[wave];
      arriving[wave] = capture_hot_q[wave];
      landing[wave] = refill_hot_q[wave];
      remaining = {1'b0, head0_valid_q[wave]} + {1'b0, head1_valid_q[wave]} + {1'b0, landing[wave]} - {1'b0, taken[wave]};
      bypass[wave] = arriving[wave] && stored_q[wave] == 4'd0 && remaining < 2'd2;
      reading[wave] = taken[wave] && stored_q[wave] != 4'd0;
      keep0[wave] = head0_valid_q[wave] && !taken[wave];
    end
  end

  // refill read, addressed from the select
  always_comb begin
    ram_read = 1'b0;
    ram_read_addr = '0;
    for (int wave = 0; wave < WAVES; wave++) begin
      if (grant[wave]) begin
        ram_read_addr = ram_read_addr | {wave[3:0], read_ptr_q[wave]};
      end
      if (reading[wave]) begin
        ram_read = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refill_hot_q <= '0;
    end else begin
      refill_hot_q <= reading;
    end
  end

  // every captured pair is written to its wave's ring, and a bypassed copy is skipped by the read pointer
  sram_1r1w_128x64 u_queue_lo (
    .clk   (clk),
    .ren   (ram_read),
    .raddr (ram_read_addr),
    .rdata (ram_data[63:0]),
    .wen   (capture_valid_q),
    .waddr ({capture_wave_q, write_ptr_q[capture_wave_q]}),
    .wdata (capture_data_q[63:0]),
    .wmask ({64{1'b1}})
  );

  sram_1r1w_128x64 u_queue_hi (
    .clk   (clk),
    .ren   (ram_read),
    .raddr (ram_read_addr),
    .rdata (ram_data[127:64]),
    .wen   (capture_valid_q),
    .waddr ({capture_wave_q, write_ptr_q[capture_wave_q]}),
    .wdata (capture_data_q[127:64]),
    .wmask ({64{1'b1}})
  );

  // pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr_q <= '0;
      read_ptr_q <= '0;
      stored_q <= '0;
    end else begin
      for (int wave = 0; wave < WAVES; wave++) begin
        write_ptr_q[wave] <= write_ptr_q[wave] + {2'd0, arriving[wave]};
        read_ptr_q[wave] <= read_ptr_q[wave] + {2'd0, reading[wave] | bypass[wave]};
        stored_q[wave] <= stored_q[wave] + {3'd0, arriving[wave] & !bypass[wave]} - {3'd0, reading[wave]};
      end
    end
  end

  // heads fill in order: kept head 0, head 1, refill data, bypassed arrival
  logic [WAVES-1:0]        load0;
  logic [WAVES-1:0]        load1;
  logic [WAVES-1:0][127:0] head0_d;
  logic [WAVES-1:0][127:0] head1_d;

  always_comb begin
    for (int wave = 0; wave < WAVES; wave++) begin
      load0[wave] = !keep0[wave] && (head1_valid_q[wave] || landing[wave] || bypass[wave]);
      if (head1_valid_q[wave]) begin
        head0_d[wave] = head1_q[wave];
      end else if (landing[wave]) begin
        head0_d[wave] = ram_data;
      end else begin
        head0_d[wave] = capture_data_q;
      end

      if (keep0[wave] || head1_valid_q[wave]) begin
        load1[wave] = !(keep0[wave] && head1_valid_q[wave]) && (landing[wave] || bypass[wave]);
      end else begin
        load1[wave] = landing[wave] && bypass[wave];
      end
      if (landing[wave] && (keep0[wave] || head1_valid_q[wave])) begin
        head1_d[wave] = ram_data;
      end else begin
        head1_d[wave] = capture_data_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head0_valid_q <= '0;
      head1_valid_q <= '0;
    end else begin
      for (int wave = 0; wave < WAVES; wave++) begin
        logic [2:0] count;
        count = {2'd0, keep0[wave]} + {2'd0, head1_valid_q[wave]} + {2'd0, landing[wave]} + {2'd0, bypass[wave]};
        head0_valid_q[wave] <= count != 3'd0;
        head1_valid_q[wave] <= count > 3'd1;
      end
    end
  end

  // heads hold most of the time, so each is clock-gated as a whole
  for (genvar wave = 0; wave < WAVES; wave++) begin : g_head
    gated_reg #(
      .WIDTH (128)
    ) u_head0 (
      .clk     (clk),
      .en      (load0[wave]),
      .scan_en (scan_en),
      .d       (head0_d[wave]),
      .q       (head0_q[wave])
    );

    gated_reg #(
      .WIDTH (128)
    ) u_head1 (
      .clk     (clk),
      .en      (load1[wave]),
      .scan_en (scan_en),
      .d       (head1_d[wave]),
      .q       (head1_q[wave])
    );
  end

  // a wave without a head gets one; a wave that is selected is aged by the select itself
  always_comb begin
    for (int wave = 0; wave < WAVES; wave++) begin
      head_new[wave] = !head0_valid_q[wave] && (landing[wave] || (arriving[wave] && stored_q[wave] == 4'd0));
    end
  end

  assign head_valid = head0_valid_q;
  assign head_pair = head0_q;

  always_comb begin
    select_pair = '0;
    for (int wave = 0; wave < WAVES; wave++) begin
      if (grant[wave]) begin
        select_pair = select_pair | head0_q[wave];
      end
    end
  end

  // a wave never holds more pairs than its credits
  for (genvar wave = 0; wave < WAVES; wave++) begin : g_check
    assert property (@(posedge clk) disable iff (!rst_n)
      {2'd0, stored_q[wave]} + {4'd0, head0_valid_q[wave]} + {4'd0, head1_valid_q[wave]} + {4'd0, landing[wave]} <= 6'd8);
  end

endmodule
