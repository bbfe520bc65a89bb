module ahb_regs import vrf_pkg::*; (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        test_mode,
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [2:0]  ahb_hburst,
  input  logic [3:0]  ahb_hprot,
  input  logic [31:0] ahb_hwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        core_rst_sync_n,
  output logic [2:0]  core_mode,
  output logic        core_mode_valid,
  output logic [2:0]  snap_sel,
  input  logic [31:0] snap_value
);

  localparam logic [31:0] BLOCK_ID = 32'h5EAF_0001;

  typedef enum logic [2:0] {
    IDLE,
    ERROR,
    MODE_DATA,
    MODE_PUSH,
    MODE_WAIT,
    SNAP_START,
    SNAP_WAIT
  } state_t;

  // fabric side
  logic        fabric_rst_n;
  logic        fabric_run_q;
  logic        core_live;
  logic        mode_valid_seen;
  logic        mode_ack_sync;
  logic        snap_ack_sync;
  logic        mode_ack_seen;
  logic        snap_ack_seen;
  logic        core_up;
  logic        mode_idle;
  logic        snap_idle;
  logic        mode_busy;

  state_t      state_q;
  logic        hreadyout_q;
  logic        hresp_q;
  logic [31:0] hrdata_q;
  logic [2:0]  mode_q;
  logic [2:0]  mode_new_q;
  logic [2:0]  index_q;
  logic        need_q;
  logic        mode_req_q;
  logic [2:0]  mode_bus_q;
  logic        snap_req_q;
  logic [2:0]  snap_index_q;

  logic        accept;
  logic        is_id;
  logic        is_mode;
  logic        is_status;
  logic        is_counter;
  logic        bad_access;
  logic        mode_write;
  logic        counter_read;
  logic        need_push;
  logic        write_push;
  logic        snap_start;

  // core side
  logic        mode_req_seen;
  logic        snap_req_seen;
  logic        mode_ack_q;
  logic [2:0]  core_mode_q;
  logic        core_mode_valid_q;
  logic        snap_ack_q;
  logic        snap_busy_q;
  logic [2:0]  snap_sel_q;
  logic [31:0] snapshot_q;

  reset_sync u_fabric_reset (
    .clk       (hclk),
    .rst_n_in  (hresetn),
    .test_mode (test_mode),
    .rst_n_out (fabric_rst_n)
  );

  // The fabric's state resets on a registered copy of its synchronized reset, and sees the core's reset
  // through a plain synchronizer, so that neither assertion reaches a flop's data input unregistered. The
  // outputs are still gated from the assertion of hresetn.
  always_ff @(posedge hclk) begin
    fabric_run_q <= fabric_rst_n;
  end

  // no reset of its own, so that a fabric reset never touches the core's state as the fabric sees it
  sync_2ff u_core_live_sync (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (core_rst_n),
    .q     (core_live)
  );

  sync_2ff u_mode_valid_sync (
    .clk   (hclk),
    .rst_n (core_live),
    .d     (core_mode_valid_q),
    .q     (mode_valid_seen)
  );

  // The acknowledgements take a third stage: the core reset clears them a little after rst_n falls, and
  // the fabric must see the reset no later than a cleared acknowledgement, which would look like a
  // finished handshake.
  sync_2ff u_mode_ack_sync (
    .clk   (hclk),
    .rst_n (core_live),
    .d     (mode_ack_q),
    .q     (mode_ack_sync)
  );

  sync_2ff u_snap_ack_sync (
    .clk   (hclk),
    .rst_n (core_live),
    .d     (snap_ack_q),
    .q     (snap_ack_sync)
  );

  always_ff @(posedge hclk) begin
    if (!core_live) begin
      mode_ack_seen <= 1'b0;
      snap_ack_seen <= 1'b0;
    end else begin
      mode_ack_seen <= mode_ack_sync;
      snap_ack_seen <= snap_ack_sync;
    end
  end

  assign core_up = core_live & mode_valid_seen;
  assign mode_idle = mode_req_q == mode_ack_seen;
  assign snap_idle = snap_req_q == snap_ack_seen;
  assign mode_busy = need_q | !mode_idle | !core_live;

  // address phase decode
  assign accept = ahb_hsel & ahb_htrans[1] & ahb_hready;
  assign is_id = ahb_haddr == 12'h000;
  assign is_mode = ahb_haddr == 12'h004;
  assign is_status = ahb_haddr == 12'h008;
  assign is_counter = ahb_haddr[11:5] == 7'b0001_000 && ahb_haddr[4:2] != 3'd7 && ahb_haddr[1:0] == 2'b00;
  assign bad_access = !(is_id | is_mode | is_status | is_counter) | ahb_hsize != 3'b010;
  assign mode_write = is_mode & ahb_hwrite;
  assign counter_read = is_counter & !ahb_hwrite;

  // transfer state and response
  always_ff @(posedge hclk) begin
    if (!fabric_run_q) begin
      state_q <= IDLE;
      hreadyout_q <= 1'b1;
      hresp_q <= 1'b0;
      hrdata_q <= '0;
      mode_q <= MODE_DEFAULT;
    end else begin
      case (state_q)
        IDLE: begin
          hreadyout_q <= 1'b1;
          hresp_q <= 1'b0;
          if (accept) begin
            if (bad_access) begin
              hreadyout_q <= 1'b0;
              hresp_q <= 1'b1;
              state_q <= ERROR;
            end else if (mode_write) begin
              hreadyout_q <= 1'b0;
              state_q <= MODE_DATA;
            end else if (counter_read) begin
              hreadyout_q <= 1'b0;
              state_q <= SNAP_START;
            end else if (ahb_hwrite) begin
              hrdata_q <= '0;
            end else if (is_id) begin
              hrdata_q <= BLOCK_ID;
            end else if (is_mode) begin
              hrdata_q <= {29'd0, mode_q};
            end else begin
              hrdata_q <= {30'd0, mode_busy, core_up};
            end
          end
        end
        ERROR: begin
          hreadyout_q <= 1'b1;
          state_q <= IDLE;
        end
        MODE_DATA, MODE_PUSH, MODE_WAIT: begin
          if (!core_up) begin
            hresp_q <= 1'b1;
            state_q <= ERROR;
          end else if (state_q == MODE_DATA) begin
            state_q <= MODE_PUSH;
          end else if (write_push) begin
            state_q <= MODE_WAIT;
          end else if (state_q == MODE_WAIT && mode_idle) begin
            mode_q <= mode_new_q;
            hreadyout_q <= 1'b1;
            state_q <= IDLE;
          end
        end
        SNAP_START, SNAP_WAIT: begin
          if (!core_up) begin
            hresp_q <= 1'b1;
            state_q <= ERROR;
          end else if (snap_start) begin
            state_q <= SNAP_WAIT;
          end else if (state_q == SNAP_WAIT && snap_idle) begin
            hrdata_q <= snapshot_q;
            hreadyout_q <= 1'b1;
            state_q <= IDLE;
          end
        end
        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  // write data and counter index, held for the handshakes
  always_ff @(posedge hclk) begin
    if (state_q == MODE_DATA) begin
      mode_new_q <= ahb_hwdata[2:0];
    end
    if (state_q == IDLE && accept) begin
      index_q <= ahb_haddr[4:2];
    end
  end

  // the mode in force is pushed again after either reset, ahead of any waiting write
  always_ff @(posedge hclk) begin
    if (!fabric_run_q || !core_live) begin
      need_q <= 1'b1;
    end else if (need_push) begin
      need_q <= 1'b0;
    end
  end

  assign need_push = need_q & mode_idle & fabric_run_q;
  assign write_push = state_q == MODE_PUSH && mode_idle && !need_q && core_up;
  assign snap_start = state_q == SNAP_START && snap_idle && core_up;

  // handshake requests, cleared only by the core reset so that a fabric reset never cuts a crossing
  always_ff @(posedge hclk) begin
    if (!core_live) begin
      mode_req_q <= 1'b0;
      snap_req_q <= 1'b0;
    end else begin
      if (need_push || write_push) begin
        mode_req_q <= !mode_req_q;
      end
      if (snap_start) begin
        snap_req_q <= !snap_req_q;
      end
    end
  end

  always_ff @(posedge hclk) begin
    if (need_push || write_push) begin
      mode_bus_q <= need_q ? mode_q : mode_new_q;
    end
    if (snap_start) begin
      snap_index_q <= index_q;
    end
  end

  assign ahb_hreadyout = hreadyout_q & fabric_rst_n & fabric_run_q;
  assign ahb_hresp = hresp_q & fabric_rst_n & fabric_run_q;
  assign ahb_hrdata = hrdata_q;

  // core side of the mode handshake
  sync_2ff u_mode_req_sync (
    .clk   (clk),
    .rst_n (core_rst_sync_n),
    .d     (mode_req_q),
    .q     (mode_req_seen)
  );

  always_ff @(posedge clk) begin
    if (!core_rst_sync_n) begin
      mode_ack_q <= 1'b0;
      core_mode_q <= MODE_DEFAULT;
      core_mode_valid_q <= 1'b0;
    end else if (mode_req_seen != mode_ack_q) begin
      mode_ack_q <= mode_req_seen;
      core_mode_q <= mode_bus_q;
      core_mode_valid_q <= 1'b1;
    end
  end

  assign core_mode = core_mode_q;
  assign core_mode_valid = core_mode_valid_q;

  // core side of the snapshot handshake
  sync_2ff u_snap_req_sync (
    .clk   (clk),
    .rst_n (core_rst_sync_n),
    .d     (snap_req_q),
    .q     (snap_req_seen)
  );

  always_ff @(posedge clk) begin
    if (!core_rst_sync_n) begin
      snap_ack_q <= 1'b0;
      snap_busy_q <= 1'b0;
      snap_sel_q <= '0;
    end else if (snap_busy_q) begin
      snap_ack_q <= !snap_ack_q;
      snap_busy_q <= 1'b0;
    end else if (snap_req_seen != snap_ack_q) begin
      snap_sel_q <= snap_index_q;
      snap_busy_q <= 1'b1;
    end
  end

  // the snapshot keeps no reset value
  always_ff @(posedge clk) begin
    if (snap_busy_q) begin
      snapshot_q <= snap_value;
    end
  end

  assign snap_sel = snap_sel_q;

endmodule
