module seafarer_vrf import vrf_pkg::*; (
  input  logic                       clk,
  // rst_n also reaches the fabric as data, through a synchronizer
  /* verilator lint_off SYNCASYNCNET */
  input  logic                       rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic                       pair_valid,
  input  logic [3:0]                 pair_wave,
  input  logic [127:0]               pair_data,
  input  logic                       lr_valid,
  input  logic [3:0]                 lr_wave,
  input  logic [4:0]                 lr_reg,
  input  logic [31:0]                lr_mask,
  input  logic [PARTS*SLOT_W-1:0]    lr_data,
  output logic                       credit_pair_valid,
  output logic [3:0]                 credit_pair_wave,
  output logic                       credit_lr,

  output logic                       opnd_p0_xvalid,
  output logic                       opnd_p0_yvalid,
  output logic [5:0]                 opnd_p0_xop,
  output logic [5:0]                 opnd_p0_yop,
  output logic [3:0]                 opnd_p0_wave,
  output logic [LANES-1:0]           opnd_p0_mask,
  output logic [SLOT_W-1:0]          opnd_p0_x0,
  output logic [SLOT_W-1:0]          opnd_p0_x1,
  output logic [SLOT_W-1:0]          opnd_p0_x2,
  output logic [SLOT_W-1:0]          opnd_p0_y0,
  output logic [SLOT_W-1:0]          opnd_p0_y1,
  output logic [SLOT_W-1:0]          opnd_p0_y2,
  input  logic [SLOT_W-1:0]          res_p0_x,
  input  logic [SLOT_W-1:0]          res_p0_y,

  output logic                       opnd_p1_xvalid,
  output logic                       opnd_p1_yvalid,
  output logic [5:0]                 opnd_p1_xop,
  output logic [5:0]                 opnd_p1_yop,
  output logic [3:0]                 opnd_p1_wave,
  output logic [LANES-1:0]           opnd_p1_mask,
  output logic [SLOT_W-1:0]          opnd_p1_x0,
  output logic [SLOT_W-1:0]          opnd_p1_x1,
  output logic [SLOT_W-1:0]          opnd_p1_x2,
  output logic [SLOT_W-1:0]          opnd_p1_y0,
  output logic [SLOT_W-1:0]          opnd_p1_y1,
  output logic [SLOT_W-1:0]          opnd_p1_y2,
  input  logic [SLOT_W-1:0]          res_p1_x,
  input  logic [SLOT_W-1:0]          res_p1_y,

  output logic                       opnd_p2_xvalid,
  output logic                       opnd_p2_yvalid,
  output logic [5:0]                 opnd_p2_xop,
  output logic [5:0]                 opnd_p2_yop,
  output logic [3:0]                 opnd_p2_wave,
  output logic [LANES-1:0]           opnd_p2_mask,
  output logic [SLOT_W-1:0]          opnd_p2_x0,
  output logic [SLOT_W-1:0]          opnd_p2_x1,
  output logic [SLOT_W-1:0]          opnd_p2_x2,
  output logic [SLOT_W-1:0]          opnd_p2_y0,
  output logic [SLOT_W-1:0]          opnd_p2_y1,
  output logic [SLOT_W-1:0]          opnd_p2_y2,
  input  logic [SLOT_W-1:0]          res_p2_x,
  input  logic [SLOT_W-1:0]          res_p2_y,

  output logic                       opnd_p3_xvalid,
  output logic                       opnd_p3_yvalid,
  output logic [5:0]                 opnd_p3_xop,
  output logic [5:0]                 opnd_p3_yop,
  output logic [3:0]                 opnd_p3_wave,
  output logic [LANES-1:0]           opnd_p3_mask,
  output logic [SLOT_W-1:0]          opnd_p3_x0,
  output logic [SLOT_W-1:0]          opnd_p3_x1,
  output logic [SLOT_W-1:0]          opnd_p3_x2,
  output logic [SLOT_W-1:0]          opnd_p3_y0,
  output logic [SLOT_W-1:0]          opnd_p3_y1,
  output logic [SLOT_W-1:0]          opnd_p3_y2,
  input  logic [SLOT_W-1:0]          res_p3_x,
  input  logic [SLOT_W-1:0]          res_p3_y,

  input  logic                       hclk,
  input  logic                       hresetn,
  input  logic                       ahb_hsel,
  input  logic [11:0]                ahb_haddr,
  input  logic [1:0]                 ahb_htrans,
  input  logic                       ahb_hwrite,
  input  logic [2:0]                 ahb_hsize,
  input  logic [2:0]                 ahb_hburst,
  input  logic [3:0]                 ahb_hprot,
  input  logic [31:0]                ahb_hwdata,
  input  logic                       ahb_hready,
  output logic [31:0]                ahb_hrdata,
  output logic                       ahb_hreadyout,
  output logic                       ahb_hresp,

  input  logic                       test_clk,
  input  logic                       test_mode,
  input  logic                       scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]                scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]                scan_out
);

  // clocks
  logic scan_clk_top;
  logic scan_clk_p0;
  logic scan_clk_p1;
  logic scan_clk_p2;
  logic scan_clk_p3;
  logic core_clk;
  logic fabric_clk;
  logic part_clk_p0;
  logic part_clk_p1;
  logic part_clk_p2;
  logic part_clk_p3;

  test_clocking u_test_clocking (
    .test_clk     (test_clk),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_clk_top (scan_clk_top),
    .scan_clk_p0  (scan_clk_p0),
    .scan_clk_p1  (scan_clk_p1),
    .scan_clk_p2  (scan_clk_p2),
    .scan_clk_p3  (scan_clk_p3)
  );

  clock_mux u_clk_mux_top (
    .clk0    (clk),
    .clk1    (scan_clk_top),
    .sel     (test_mode),
    .clk_out (core_clk)
  );

  // the fabric flops join the top's scan group in test mode
  clock_mux u_hclk_mux_top (
    .clk0    (hclk),
    .clk1    (scan_clk_top),
    .sel     (test_mode),
    .clk_out (fabric_clk)
  );

  clock_mux u_clk_mux_p0 (
    .clk0    (clk),
    .clk1    (scan_clk_p0),
    .sel     (test_mode),
    .clk_out (part_clk_p0)
  );

  clock_mux u_clk_mux_p1 (
    .clk0    (clk),
    .clk1    (scan_clk_p1),
    .sel     (test_mode),
    .clk_out (part_clk_p1)
  );

  clock_mux u_clk_mux_p2 (
    .clk0    (clk),
    .clk1    (scan_clk_p2),
    .sel     (test_mode),
    .clk_out (part_clk_p2)
  );

  clock_mux u_clk_mux_p3 (
    .clk0    (clk),
    .clk1    (scan_clk_p3),
    .sel     (test_mode),
    .clk_out (part_clk_p3)
  );

  // core reset
  logic core_rst_n;

  reset_sync u_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  // mode and counters
  logic [2:0]  core_mode;
  logic        core_mode_valid;
  logic [2:0]  snap_sel;
  logic [31:0] snap_value;

  ahb_regs u_ahb_regs (
    .hclk            (fabric_clk),
    .hresetn         (hresetn),
    .test_mode       (test_mode),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hburst      (ahb_hburst),
    .ahb_hprot       (ahb_hprot),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hrdata      (ahb_hrdata),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .clk             (core_clk),
    .core_rst_n      (rst_n),
    .core_rst_sync_n (core_rst_n),
    .core_mode       (core_mode),
    .core_mode_valid (core_mode_valid),
    .snap_sel        (snap_sel),
    .snap_value      (snap_value)
  );

  // select stage
  logic [WAVES-1:0]         head_valid;
  logic [WAVES-1:0][127:0]  head_pair;
  logic [WAVES-1:0][1:0]    head_dep;
  logic [WAVES-1:0]         head_pending;
  logic [WAVES-1:0][1:0]    head_forwards;
  logic [WAVES-1:0]           stay_full;
  logic [WAVES-1:0][5:0]      stay_vector;
  logic [WAVES-1:0][5:0][4:0] stay_regs;
  logic [WAVES-1:0][1:0]      stay_forwards;
  logic [WAVES-1:0]           take_full;
  logic [WAVES-1:0][5:0]      take_vector;
  logic [WAVES-1:0][5:0][4:0] take_regs;
  logic [WAVES-1:0][1:0]      take_forwards;
  logic [1:0][WAVES-1:0]      land_wave;
  logic [1:0][5:0]            land_vector;
  logic [1:0][5:0][4:0]       land_regs;
  logic [1:0][1:0]            land_dep;
  logic [1:0][1:0]            land_forwards;
  logic [1:0][WAVES-1:0]    forward_wave;
  logic [1:0][31:0]         forward_mask;
  logic [1:0][WAVES-1:0]    lr_pending_wave;
  logic [1:0][4:0]          lr_pending_reg;
  logic [1:0]               lr_pending_written;
  logic [WAVES-1:0]         head_new;
  logic [WAVES-1:0]         head_refilled;
  logic [WAVES-1:0][6:0]    head_stamp;
  logic                     refill_stamp_valid;
  logic [6:0]               refill_stamp;
  logic [WAVES-1:0]         next_known;
  logic [WAVES-1:0][6:0]    next_stamp;
  logic [WAVES-1:0]         head_ready;
  logic [WAVES-1:0]         head_hold;
  logic [WAVES-1:0]         grant;
  logic [WAVES-1:0]         taken;
  logic [WAVES-1:0]         d_holds;
  logic                     select;
  logic [127:0]             select_word;
  logic                     select_legal;
  logic [1:0]               select_ops;
  logic [1:0]               select_forwards;
  logic [1:0]               d_forwards;
  logic [5:0]               first_forward;
  logic [5:0][1:0]          first_forward_sel;
  logic                     hold_event;
  logic                     idle_event;

  pair_buffer u_pair_buffer (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .pair_valid   (pair_valid),
    .pair_wave    (pair_wave),
    .pair_data    (pair_data),
    .grant           (grant),
    .taken           (taken),
    .forward_wave    (forward_wave),
    .forward_mask    (forward_mask),
    .pending_wave    (lr_pending_wave),
    .pending_reg     (lr_pending_reg),
    .pending_written (lr_pending_written),
    .head_valid   (head_valid),
    .head_pair    (head_pair),
    .head_dep     (head_dep),
    .head_pending (head_pending),
    .head_forwards (head_forwards),
    .stay_full     (stay_full),
    .stay_vector   (stay_vector),
    .stay_regs     (stay_regs),
    .stay_forwards (stay_forwards),
    .take_full     (take_full),
    .take_vector   (take_vector),
    .take_regs     (take_regs),
    .take_forwards (take_forwards),
    .land_wave     (land_wave),
    .land_vector   (land_vector),
    .land_regs     (land_regs),
    .land_dep      (land_dep),
    .land_forwards (land_forwards),
    .head_new     (head_new),
    .head_refilled (head_refilled),
    .head_stamp   (head_stamp),
    .refill_stamp_valid (refill_stamp_valid),
    .refill_stamp (refill_stamp),
    .next_known  (next_known),
    .next_stamp   (next_stamp),
    .select_word  (select_word),
    .select       (select),
    .select_legal (select_legal),
    .select_ops   (select_ops)
  );

  logic         d_valid;
  logic         d_free;
  logic         d_cancel;
  logic [3:0]   d_wave;
  logic [31:0]  d_exec;
  logic [1:0]   d_ops;
  logic [7:0][4:0] d_regs;

  wave_select u_wave_select (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .test_mode     (test_mode),
    .head_valid    (head_valid),
    .head_ready    (head_ready),
    .head_hold     (head_hold),
    .head_new      (head_new),
    .head_refilled (head_refilled),
    .head_stamp    (head_stamp),
    .refill_stamp_valid (refill_stamp_valid),
    .refill_stamp  (refill_stamp),
    .next_known   (next_known),
    .next_stamp    (next_stamp),
    .d_valid       (d_valid),
    .d_free        (d_free),
    .d_cancel      (d_cancel),
    .grant         (grant),
    .taken         (taken),
    .select        (select),
    .hold_event    (hold_event),
    .idle_event    (idle_event)
  );

  // readiness and in-flight writers
  logic [1:0]                           issue_valid;
  logic [1:0][1:0]                      issue_delay;
  logic [1:0]                           issue_buffer;
  logic                                 issue_own;
  logic                                 pair_done;
  logic [5:0]                           next_ready;
  logic [5:0]                           next_forward;
  logic [5:0][1:0]                      next_forward_sel;
  logic [INFLIGHT_DEPTH-1:0][1:0]       entry_valid;
  logic [INFLIGHT_DEPTH-1:0][3:0]       entry_wave;
  logic [INFLIGHT_DEPTH-1:0][1:0][4:0]  entry_reg;
  logic [INFLIGHT_DEPTH-1:0][31:0]      entry_mask;
  logic [INFLIGHT_DEPTH-1:0][1:0][1:0]  entry_delay;
  logic [INFLIGHT_DEPTH-1:0][1:0]       entry_buffer;

  scoreboard u_scoreboard (
    .clk                (core_clk),
    .rst_n              (core_rst_n),
    .test_mode          (test_mode),
    .no_forward         (core_mode[MODE_NO_FORWARD]),
    .head_valid         (head_valid),
    .head_dep           (head_dep),
    .d_holds            (d_holds),
    .head_pending       (head_pending),
    .head_forwards      (head_forwards),
    .stay_full          (stay_full),
    .stay_vector        (stay_vector),
    .stay_regs          (stay_regs),
    .stay_forwards      (stay_forwards),
    .take_full          (take_full),
    .take_vector        (take_vector),
    .take_regs          (take_regs),
    .take_forwards      (take_forwards),
    .land_wave          (land_wave),
    .land_vector        (land_vector),
    .land_regs          (land_regs),
    .land_dep           (land_dep),
    .land_forwards      (land_forwards),
    .forward_wave       (forward_wave),
    .grant              (grant),
    .taken              (taken),
    .forward_mask       (forward_mask),
    .d_valid            (d_valid),
    .d_wave             (d_wave),
    .d_ops              (d_ops),
    .d_exec             (d_exec),
    .d_regs             (d_regs),
    .issue_valid        (issue_valid),
    .issue_delay        (issue_delay),
    .issue_buffer       (issue_buffer),
    .issue_own          (issue_own),
    .pair_done          (pair_done),
    .head_ready         (head_ready),
    .select_forwards    (select_forwards),
    .d_forwards         (d_forwards),
    .first_forward      (first_forward),
    .first_forward_sel  (first_forward_sel),
    .next_ready         (next_ready),
    .next_forward       (next_forward),
    .next_forward_sel   (next_forward_sel),
    .entry_valid        (entry_valid),
    .entry_wave         (entry_wave),
    .entry_reg          (entry_reg),
    .entry_mask         (entry_mask),
    .entry_delay        (entry_delay),
    .entry_buffer       (entry_buffer)
  );

  // decode stage
  logic [PARTS-1:0] part_ready;
  logic             start;

  assign start = part_ready == '1 && core_mode_valid;

  logic [BANKS-1:0]        rd_en;
  logic [BANKS-1:0][6:0]   rd_row;
  logic [5:0][3:0]         xb_sel;
  logic [5:0]              xb_load;
  logic [31:0]             xb_scalar;
  logic                    op_xvalid;
  logic                    op_yvalid;
  logic [5:0]              op_xop;
  logic [5:0]              op_yop;
  logic [3:0]              op_wave;
  logic [31:0]             op_mask;
  logic [BANKS-1:0]        wr_en;
  logic [BANKS-1:0][6:0]   wr_row;
  logic [BANKS-1:0][2:0]   wr_src;
  logic [BANKS-1:0][31:0]  wr_mask;
  logic [1:0]              wb_load;
  logic [1:0]              wb_src;
  logic [1:0]              res_en;
  logic [1:0]              lr_load;
  logic                    pair_event;
  logic                    split_event;
  logic [5:0]              forward_slots;
  logic                    lr_write_event;

  issue_ctrl u_issue_ctrl (
    .clk                (core_clk),
    .rst_n              (core_rst_n),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .mode               (core_mode),
    .start              (start),
    .select             (select),
    .grant              (grant),
    .select_word        (select_word),
    .select_legal       (select_legal),
    .select_ops         (select_ops),
    .select_forwards    (select_forwards),
    .d_forwards         (d_forwards),
    .first_forward      (first_forward),
    .first_forward_sel  (first_forward_sel),
    .head_pair          (head_pair),
    .head_hold          (head_hold),
    .d_valid            (d_valid),
    .d_free             (d_free),
    .d_cancel           (d_cancel),
    .d_wave             (d_wave),
    .d_holds            (d_holds),
    .d_exec             (d_exec),
    .d_ops              (d_ops),
    .d_regs             (d_regs),
    .next_ready         (next_ready),
    .next_forward       (next_forward),
    .next_forward_sel   (next_forward_sel),
    .issue_valid        (issue_valid),
    .issue_delay        (issue_delay),
    .issue_buffer       (issue_buffer),
    .issue_own          (issue_own),
    .pair_done          (pair_done),
    .entry_valid        (entry_valid),
    .entry_wave         (entry_wave),
    .entry_reg          (entry_reg),
    .entry_mask         (entry_mask),
    .entry_delay        (entry_delay),
    .entry_buffer       (entry_buffer),
    .lr_valid           (lr_valid),
    .lr_wave            (lr_wave),
    .lr_reg             (lr_reg),
    .lr_mask            (lr_mask),
    .lr_pending_wave    (lr_pending_wave),
    .lr_pending_reg     (lr_pending_reg),
    .lr_pending_written (lr_pending_written),
    .rd_en              (rd_en),
    .rd_row             (rd_row),
    .xb_sel             (xb_sel),
    .xb_load            (xb_load),
    .xb_scalar          (xb_scalar),
    .op_xvalid          (op_xvalid),
    .op_yvalid          (op_yvalid),
    .op_xop             (op_xop),
    .op_yop             (op_yop),
    .op_wave            (op_wave),
    .op_mask            (op_mask),
    .wr_en              (wr_en),
    .wr_row             (wr_row),
    .wr_src             (wr_src),
    .wr_mask            (wr_mask),
    .wb_load            (wb_load),
    .wb_src             (wb_src),
    .res_en             (res_en),
    .lr_load            (lr_load),
    .credit_pair_valid  (credit_pair_valid),
    .credit_pair_wave   (credit_pair_wave),
    .credit_lr          (credit_lr),
    .pair_event         (pair_event),
    .split_event        (split_event),
    .forward_slots      (forward_slots),
    .lr_write_event     (lr_write_event)
  );

  perf_counters u_perf_counters (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .count_enable   (core_mode[MODE_COUNT_EN]),
    .pair_event     (pair_event),
    .split_event    (split_event),
    .forward_slots  (forward_slots),
    .lr_write_event (lr_write_event),
    .hold_event     (hold_event),
    .idle_event     (idle_event),
    .snap_sel       (snap_sel),
    .snap_value     (snap_value)
  );

  // fan-out stage
  logic [PARTS-1:0][BANKS-1:0]       part_rd_en;
  logic [PARTS-1:0][BANKS*7-1:0]     part_rd_row;
  logic [PARTS-1:0][6*4-1:0]         part_xb_sel;
  logic [PARTS-1:0][5:0]             part_xb_load;
  logic [PARTS-1:0][31:0]            part_xb_scalar;
  logic [PARTS-1:0]                  part_op_xvalid;
  logic [PARTS-1:0]                  part_op_yvalid;
  logic [PARTS-1:0][5:0]             part_op_xop;
  logic [PARTS-1:0][5:0]             part_op_yop;
  logic [PARTS-1:0][3:0]             part_op_wave;
  logic [PARTS-1:0][LANES-1:0]       part_op_mask;
  logic [PARTS-1:0][BANKS-1:0]       part_wr_en;
  logic [PARTS-1:0][BANKS*7-1:0]     part_wr_row;
  logic [PARTS-1:0][BANKS*3-1:0]     part_wr_src;
  logic [PARTS-1:0][BANKS*LANES-1:0] part_wr_mask;
  logic [PARTS-1:0][1:0]             part_wb_load;
  logic [PARTS-1:0][1:0]             part_wb_src;
  logic [PARTS-1:0][1:0]             part_res_en;
  logic [PARTS-1:0][1:0]             part_lr_load;

  part_fanout u_part_fanout (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .rd_en          (rd_en),
    .rd_row         (rd_row),
    .xb_sel         (xb_sel),
    .xb_load        (xb_load),
    .xb_scalar      (xb_scalar),
    .op_xvalid      (op_xvalid),
    .op_yvalid      (op_yvalid),
    .op_xop         (op_xop),
    .op_yop         (op_yop),
    .op_wave        (op_wave),
    .op_mask        (op_mask),
    .wr_en          (wr_en),
    .wr_row         (wr_row),
    .wr_src         (wr_src),
    .wr_mask        (wr_mask),
    .wb_load        (wb_load),
    .wb_src         (wb_src),
    .res_en         (res_en),
    .lr_load        (lr_load),
    .part_rd_en     (part_rd_en),
    .part_rd_row    (part_rd_row),
    .part_xb_sel    (part_xb_sel),
    .part_xb_load   (part_xb_load),
    .part_xb_scalar (part_xb_scalar),
    .part_op_xvalid (part_op_xvalid),
    .part_op_yvalid (part_op_yvalid),
    .part_op_xop    (part_op_xop),
    .part_op_yop    (part_op_yop),
    .part_op_wave   (part_op_wave),
    .part_op_mask   (part_op_mask),
    .part_wr_en     (part_wr_en),
    .part_wr_row    (part_wr_row),
    .part_wr_src    (part_wr_src),
    .part_wr_mask   (part_wr_mask),
    .part_wb_load   (part_wb_load),
    .part_wb_src    (part_wb_src),
    .part_res_en    (part_res_en),
    .part_lr_load   (part_lr_load)
  );

  // load-return data, registered at the north edge above each partition
  logic [SLOT_W-1:0] lr_north_p0_q;
  logic [SLOT_W-1:0] lr_north_p1_q;
  logic [SLOT_W-1:0] lr_north_p2_q;
  logic [SLOT_W-1:0] lr_north_p3_q;

  always_ff @(posedge core_clk) begin
    lr_north_p0_q <= lr_data[SLOT_W*0 +: SLOT_W];
    lr_north_p1_q <= lr_data[SLOT_W*1 +: SLOT_W];
    lr_north_p2_q <= lr_data[SLOT_W*2 +: SLOT_W];
    lr_north_p3_q <= lr_data[SLOT_W*3 +: SLOT_W];
  end

  // partitions
  /* verilator lint_off UNUSEDSIGNAL */
  logic [PARTS-1:0][15:0] part_scan_out;
  /* verilator lint_on UNUSEDSIGNAL */

  vrf_part u_part0 (
    .clk         (part_clk_p0),
    .rst_n       (rst_n),
    .ready       (part_ready[0]),
    .rd_en       (part_rd_en[0]),
    .rd_row      (part_rd_row[0]),
    .xb_sel      (part_xb_sel[0]),
    .xb_load     (part_xb_load[0]),
    .xb_scalar   (part_xb_scalar[0]),
    .op_xvalid   (part_op_xvalid[0]),
    .op_yvalid   (part_op_yvalid[0]),
    .op_xop      (part_op_xop[0]),
    .op_yop      (part_op_yop[0]),
    .op_wave     (part_op_wave[0]),
    .op_mask     (part_op_mask[0]),
    .wr_en       (part_wr_en[0]),
    .wr_row      (part_wr_row[0]),
    .wr_src      (part_wr_src[0]),
    .wr_mask     (part_wr_mask[0]),
    .wb_load     (part_wb_load[0]),
    .wb_src      (part_wb_src[0]),
    .res_en      (part_res_en[0]),
    .lr_load     (part_lr_load[0]),
    .lr_data     (lr_north_p0_q),
    .opnd_xvalid (opnd_p0_xvalid),
    .opnd_yvalid (opnd_p0_yvalid),
    .opnd_xop    (opnd_p0_xop),
    .opnd_yop    (opnd_p0_yop),
    .opnd_wave   (opnd_p0_wave),
    .opnd_mask   (opnd_p0_mask),
    .opnd_x0     (opnd_p0_x0),
    .opnd_x1     (opnd_p0_x1),
    .opnd_x2     (opnd_p0_x2),
    .opnd_y0     (opnd_p0_y0),
    .opnd_y1     (opnd_p0_y1),
    .opnd_y2     (opnd_p0_y2),
    .res_x       (res_p0_x),
    .res_y       (res_p0_y),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (16'd0),
    .scan_out    (part_scan_out[0])
  );

  vrf_part u_part1 (
    .clk         (part_clk_p1),
    .rst_n       (rst_n),
    .ready       (part_ready[1]),
    .rd_en       (part_rd_en[1]),
    .rd_row      (part_rd_row[1]),
    .xb_sel      (part_xb_sel[1]),
    .xb_load     (part_xb_load[1]),
    .xb_scalar   (part_xb_scalar[1]),
    .op_xvalid   (part_op_xvalid[1]),
    .op_yvalid   (part_op_yvalid[1]),
    .op_xop      (part_op_xop[1]),
    .op_yop      (part_op_yop[1]),
    .op_wave     (part_op_wave[1]),
    .op_mask     (part_op_mask[1]),
    .wr_en       (part_wr_en[1]),
    .wr_row      (part_wr_row[1]),
    .wr_src      (part_wr_src[1]),
    .wr_mask     (part_wr_mask[1]),
    .wb_load     (part_wb_load[1]),
    .wb_src      (part_wb_src[1]),
    .res_en      (part_res_en[1]),
    .lr_load     (part_lr_load[1]),
    .lr_data     (lr_north_p1_q),
    .opnd_xvalid (opnd_p1_xvalid),
    .opnd_yvalid (opnd_p1_yvalid),
    .opnd_xop    (opnd_p1_xop),
    .opnd_yop    (opnd_p1_yop),
    .opnd_wave   (opnd_p1_wave),
    .opnd_mask   (opnd_p1_mask),
    .opnd_x0     (opnd_p1_x0),
    .opnd_x1     (opnd_p1_x1),
    .opnd_x2     (opnd_p1_x2),
    .opnd_y0     (opnd_p1_y0),
    .opnd_y1     (opnd_p1_y1),
    .opnd_y2     (opnd_p1_y2),
    .res_x       (res_p1_x),
    .res_y       (res_p1_y),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (16'd0),
    .scan_out    (part_scan_out[1])
  );

  vrf_part u_part2 (
    .clk         (part_clk_p2),
    .rst_n       (rst_n),
    .ready       (part_ready[2]),
    .rd_en       (part_rd_en[2]),
    .rd_row      (part_rd_row[2]),
    .xb_sel      (part_xb_sel[2]),
    .xb_load     (part_xb_load[2]),
    .xb_scalar   (part_xb_scalar[2]),
    .op_xvalid   (part_op_xvalid[2]),
    .op_yvalid   (part_op_yvalid[2]),
    .op_xop      (part_op_xop[2]),
    .op_yop      (part_op_yop[2]),
    .op_wave     (part_op_wave[2]),
    .op_mask     (part_op_mask[2]),
    .wr_en       (part_wr_en[2]),
    .wr_row      (part_wr_row[2]),
    .wr_src      (part_wr_src[2]),
    .wr_mask     (part_wr_mask[2]),
    .wb_load     (part_wb_load[2]),
    .wb_src      (part_wb_src[2]),
    .res_en      (part_res_en[2]),
    .lr_load     (part_lr_load[2]),
    .lr_data     (lr_north_p2_q),
    .opnd_xvalid (opnd_p2_xvalid),
    .opnd_yvalid (opnd_p2_yvalid),
    .opnd_xop    (opnd_p2_xop),
    .opnd_yop    (opnd_p2_yop),
    .opnd_wave   (opnd_p2_wave),
    .opnd_mask   (opnd_p2_mask),
    .opnd_x0     (opnd_p2_x0),
    .opnd_x1     (opnd_p2_x1),
    .opnd_x2     (opnd_p2_x2),
    .opnd_y0     (opnd_p2_y0),
    .opnd_y1     (opnd_p2_y1),
    .opnd_y2     (opnd_p2_y2),
    .res_x       (res_p2_x),
    .res_y       (res_p2_y),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (16'd0),
    .scan_out    (part_scan_out[2])
  );

  vrf_part u_part3 (
    .clk         (part_clk_p3),
    .rst_n       (rst_n),
    .ready       (part_ready[3]),
    .rd_en       (part_rd_en[3]),
    .rd_row      (part_rd_row[3]),
    .xb_sel      (part_xb_sel[3]),
    .xb_load     (part_xb_load[3]),
    .xb_scalar   (part_xb_scalar[3]),
    .op_xvalid   (part_op_xvalid[3]),
    .op_yvalid   (part_op_yvalid[3]),
    .op_xop      (part_op_xop[3]),
    .op_yop      (part_op_yop[3]),
    .op_wave     (part_op_wave[3]),
    .op_mask     (part_op_mask[3]),
    .wr_en       (part_wr_en[3]),
    .wr_row      (part_wr_row[3]),
    .wr_src      (part_wr_src[3]),
    .wr_mask     (part_wr_mask[3]),
    .wb_load     (part_wb_load[3]),
    .wb_src      (part_wb_src[3]),
    .res_en      (part_res_en[3]),
    .lr_load     (part_lr_load[3]),
    .lr_data     (lr_north_p3_q),
    .opnd_xvalid (opnd_p3_xvalid),
    .opnd_yvalid (opnd_p3_yvalid),
    .opnd_xop    (opnd_p3_xop),
    .opnd_yop    (opnd_p3_yop),
    .opnd_wave   (opnd_p3_wave),
    .opnd_mask   (opnd_p3_mask),
    .opnd_x0     (opnd_p3_x0),
    .opnd_x1     (opnd_p3_x1),
    .opnd_x2     (opnd_p3_x2),
    .opnd_y0     (opnd_p3_y0),
    .opnd_y1     (opnd_p3_y1),
    .opnd_y2     (opnd_p3_y2),
    .res_x       (res_p3_x),
    .res_y       (res_p3_y),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (16'd0),
    .scan_out    (part_scan_out[3])
  );

  // scan chains are stitched in layout
  assign scan_out = 16'd0;

endmodule
