module seafarer_vrf (clk, hclk, rst_n, hresetn, test_mode, ahb_hsel, ahb_hreadyout, ahb_hresp, credit_out);
  input clk;
  input hclk;
  input rst_n;
  input hresetn;
  input test_mode;
  input ahb_hsel;
  output ahb_hreadyout;
  output ahb_hresp;
  output credit_out;

  wire high;
  wire test_mode_n;
  wire core_sync0_n;
  wire core_sync0;
  wire core_sync1_n;
  wire core_sync1;
  wire core_rst_n;
  wire credit_d;
  wire credit_q_n;
  wire half_q_n;
  wire slow_d;
  wire slow_q_n;
  wire live0_n;
  wire live0;
  wire live1_n;
  wire fabric_sync0_n;
  wire fabric_sync0;
  wire fabric_sync1_n;
  wire fabric_sync1;
  wire fabric_rst_n;
  wire run_n;
  wire fabric_run;
  wire state_d;
  wire state_q_n;
  wire state_q;
  wire ready_q_n;
  wire ready_q;
  wire resp_q_n;
  wire resp_q;

  TIEHIx1_ASAP7_75t_L \u_tie  (.H(high));
  INVx1_ASAP7_75t_R \u_mode_inv  (.A(test_mode), .Y(test_mode_n));

  // core reset synchronizer on clk, with its scan bypass
  DFFASRHQNx1_ASAP7_75t_L \u_reset_sync.sync0_q$_DFF_PN0_  (.CLK(clk), .D(high), .RESETN(rst_n), .SETN(high), .QN(core_sync0_n));
  INVx1_ASAP7_75t_R \u_reset_sync.u_inv0  (.A(core_sync0_n), .Y(core_sync0));
  DFFASRHQNx1_ASAP7_75t_L \u_reset_sync.sync1_q$_DFF_PN0_  (.CLK(clk), .D(core_sync0), .RESETN(rst_n), .SETN(high), .QN(core_sync1_n));
  INVx1_ASAP7_75t_R \u_reset_sync.u_inv1  (.A(core_sync1_n), .Y(core_sync1));
  AO22x1_ASAP7_75t_R \u_reset_sync.u_bypass  (.A1(core_sync1), .A2(test_mode_n), .B1(rst_n), .B2(test_mode), .Y(core_rst_n));

  // core registers, one on a divided clock
  AND2x2_ASAP7_75t_R \u_credit_return.u_next  (.A(core_rst_n), .B(credit_q_n), .Y(credit_d));
  DFFHQNx1_ASAP7_75t_L \u_credit_return.credit_q$_DFF_P_  (.CLK(clk), .D(credit_d), .QN(credit_q_n));
  INVx1_ASAP7_75t_R \u_credit_return.u_out  (.A(credit_q_n), .Y(credit_out));
  DFFHQNx1_ASAP7_75t_L \u_divider.half_q$_DFF_P_  (.CLK(clk), .D(half_q_n), .QN(half_q_n));
  AND2x2_ASAP7_75t_R \u_slow.u_next  (.A(core_rst_n), .B(slow_q_n), .Y(slow_d));
  DFFHQNx1_ASAP7_75t_L \u_slow.count_q$_DFF_P_  (.CLK(half_q_n), .D(slow_d), .QN(slow_q_n));

  // the fabric's copy of the core reset, taken as data
  DFFHQNx1_ASAP7_75t_L \u_ahb_regs.u_core_live_sync.sync0_q$_DFF_P_  (.CLK(hclk), .D(rst_n), .QN(live0_n));
  INVx1_ASAP7_75t_R \u_ahb_regs.u_core_live_sync.u_inv0  (.A(live0_n), .Y(live0));
  DFFHQNx1_ASAP7_75t_L \u_ahb_regs.u_core_live_sync.sync1_q$_DFF_P_  (.CLK(hclk), .D(live0), .QN(live1_n));

  // fabric reset synchronizer on hclk, with its scan bypass
  DFFASRHQNx1_ASAP7_75t_L \u_ahb_regs.u_fabric_reset.sync0_q$_DFF_PN0_  (.CLK(hclk), .D(high), .RESETN(hresetn), .SETN(high), .QN(fabric_sync0_n));
  INVx1_ASAP7_75t_R \u_ahb_regs.u_fabric_reset.u_inv0  (.A(fabric_sync0_n), .Y(fabric_sync0));
  DFFASRHQNx1_ASAP7_75t_L \u_ahb_regs.u_fabric_reset.sync1_q$_DFF_PN0_  (.CLK(hclk), .D(fabric_sync0), .RESETN(hresetn), .SETN(high), .QN(fabric_sync1_n));
  INVx1_ASAP7_75t_R \u_ahb_regs.u_fabric_reset.u_inv1  (.A(fabric_sync1_n), .Y(fabric_sync1));
  AO22x1_ASAP7_75t_R \u_ahb_regs.u_fabric_reset.u_bypass  (.A1(fabric_sync1), .A2(test_mode_n), .B1(hresetn), .B2(test_mode), .Y(fabric_rst_n));
  DFFHQNx1_ASAP7_75t_L \u_ahb_regs.fabric_run_q$_DFF_P_  (.CLK(hclk), .D(fabric_rst_n), .QN(run_n));
  INVx1_ASAP7_75t_R \u_ahb_regs.u_run_inv  (.A(run_n), .Y(fabric_run));

  // transfer state, reset through the registered copy
  AND2x2_ASAP7_75t_R \u_ahb_regs.u_state_next  (.A(fabric_run), .B(ahb_hsel), .Y(state_d));
  DFFHQNx1_ASAP7_75t_L \u_ahb_regs.state_q$_DFF_P_  (.CLK(hclk), .D(state_d), .QN(state_q_n));
  INVx1_ASAP7_75t_R \u_ahb_regs.u_state_inv  (.A(state_q_n), .Y(state_q));

  // response registers, their outputs gated by the synchronized reset
  DFFHQNx1_ASAP7_75t_L \u_ahb_regs.hreadyout_q$_DFF_P_  (.CLK(hclk), .D(state_q_n), .QN(ready_q_n));
  INVx1_ASAP7_75t_R \u_ahb_regs.u_ready_inv  (.A(ready_q_n), .Y(ready_q));
  DFFHQNx1_ASAP7_75t_L \u_ahb_regs.hresp_q$_DFF_P_  (.CLK(hclk), .D(state_q), .QN(resp_q_n));
  INVx1_ASAP7_75t_R \u_ahb_regs.u_resp_inv  (.A(resp_q_n), .Y(resp_q));
  AND2x2_ASAP7_75t_R \u_ahb_regs.u_ready_gate  (.A(fabric_rst_n), .B(ready_q), .Y(ahb_hreadyout));
  AND2x2_ASAP7_75t_R \u_ahb_regs.u_resp_gate  (.A(fabric_rst_n), .B(resp_q), .Y(ahb_hresp));
endmodule
