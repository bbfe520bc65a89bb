include = "signoff/seafarer_vrf.limits.toml"

design = "designs/seafarer_vrf.json"
patience = 2

[vars]
part_views = "build/vrf_part/views"

[files]
synth = "build/seafarer_vrf/1_synth/netlist.v"
def = "build/seafarer_vrf/9_final/final.def"
gds = "build/seafarer_vrf/9_final/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/seafarer_vrf_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/seafarer_vrf_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/seafarer_vrf_capture.sdc"]

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { slow = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib", typical = "build/macro/fakeregfile_128x64.lib", fast = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["models/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0, "u_part*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after the floorplan and are stitched by location after global placement; the stitch drives each partition's scan inputs, which the RTL ties low, from the chain, and a partition reads them only with scan_en high"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each scan segment ends in a lockup latch on its group clock"

[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_htrans[0]", "ahb_hwdata[3]", "ahb_hwdata[4]", "ahb_hwdata[5]", "ahb_hwdata[6]", "ahb_hwdata[7]", "ahb_hwdata[8]", "ahb_hwdata[9]", "ahb_hwdata[10]", "ahb_hwdata[11]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "the slave takes single word transfers to registers of at most three bits, so burst type, protection, the sequential bit of HTRANS and the upper write data are not needed"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_part*.rst_n"]
modes = ["func"]
reason = "each partition takes the raw reset into a reset_sync of its own, which the partition's own run checks"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.sync0_q", "u_reset_sync.sync1_q"]
modes = ["func"]
reason = "the core reset asserts at any time and clears only the two flops of the top's reset_sync on clk, which releases it"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
to = ["u_ahb_regs.u_core_live_sync.sync0_q"]
modes = ["func"]
reason = "the fabric takes the core's reset state as data through u_core_live_sync on hclk, and its transfers, STATUS and mode push decide on that copy alone"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_ahb_regs.u_fabric_reset.sync0_q", "u_ahb_regs.u_fabric_reset.sync1_q"]
modes = ["func"]
reason = "the fabric reset asserts at any time and clears only the two flops of u_fabric_reset on hclk, whose output gates the AHB outputs at once and resets the fabric's flops through the registered copy fabric_run_q"

[[crossing]]
scheme = "other"
from = ["rst_n", "hresetn"]
modes = ["shift", "capture"]
reason = "in test mode reset_sync passes the resets straight through, and the tester changes them only while the group clocks are stopped"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.mode_req_q", "u_ahb_regs.snap_req_q"]
modes = ["func"]
reason = "request toggles from the fabric, each taken by a sync_2ff on clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.core_mode_valid_q", "u_ahb_regs.mode_ack_q", "u_ahb_regs.snap_ack_q"]
modes = ["func"]
reason = "mode-taken flag and acknowledge toggles from the core, each taken by a sync_2ff on hclk, the acknowledgements with a third flop after it"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.mode_bus_q", "u_ahb_regs.snap_index_q"]
modes = ["func"]
reason = "held from the request toggle until its acknowledge, and loaded by the core only once the toggle has passed u_mode_req_sync or u_snap_req_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.snapshot_q"]
modes = ["func"]
reason = "held from the acknowledge toggle until the next request, and read by the fabric only once the toggle has passed u_snap_ack_sync"

[[timing.clock]]
name = ["test_clk"]
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.150]

[[timing.clock]]
name = ["scan_clk_*"]
modes = ["capture"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.150]

[[timing.port]]
name = ["credit_*"]
output_ns = [0.0, 0.530]

[[timing.port]]
name = ["scan_in"]
modes = ["func"]
input_ns = [0.58825, 0.78825]

[[timing.port]]
name = ["scan_out"]
modes = ["func"]
output_ns = [0.0, 0.38825]

[[timing.port]]
name = ["pair_*"]
modes = ["shift", "capture"]
input_ns = [0.0, 0.530]

[[timing.port]]
name = ["lr_*"]
modes = ["shift", "capture"]
input_ns = [0.0, 0.640]

[[timing.port]]
name = ["res_*"]
modes = ["shift", "capture"]
input_ns = [0.0, 0.590]

[[timing.port]]
name = ["opnd_*"]
modes = ["shift", "capture"]
output_ns = [0.0, 0.470]

[[timing.port]]
name = ["ahb_*"]
modes = ["shift", "capture"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
