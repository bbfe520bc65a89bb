include = "signoff/vrf_part.limits.toml"

design = "designs/vrf_part.json"

[files]
synth = "build/vrf_part/1_synth/netlist.v"
def = "build/vrf_part/9_final/final.def"
gds = "build/vrf_part/9_final/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/vrf_part_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vrf_part_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/vrf_part_capture.sdc"]

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { slow = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib", typical = "build/macro/fakeregfile_128x64.lib", fast = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["models/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after the floorplan and are stitched by location after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each scan segment ends in a lockup latch on its group clock"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the core reset asserts at any time and is released through the partition's reset_sync"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift", "capture"]
reason = "in test mode reset_sync passes rst_n straight to the flops, and the tester changes it only while the group clocks are stopped"

[[timing.port]]
name = ["rd_*", "xb_*", "op_*", "wr_*", "wb_*", "res_en", "lr_load"]
modes = ["func"]
input_ns = [0.0, 0.588]

[[timing.port]]
name = ["ready"]
modes = ["func"]
output_ns = [0.0, 0.588]

[[timing.port]]
name = ["scan_in"]
modes = ["func"]
input_ns = [0.58825, 0.8465]

[[timing.port]]
name = ["scan_out"]
modes = ["func"]
output_ns = [0.0, 0.38825]

[[timing.port]]
name = ["rd_*", "xb_*", "op_*", "wr_*", "wb_*", "res_en", "lr_load"]
modes = ["shift"]
input_ns = [0.0, 22.5]

[[timing.port]]
name = ["ready"]
modes = ["shift"]
output_ns = [0.0, 22.5]

[[timing.port]]
name = ["rd_*", "xb_*", "op_*", "wr_*", "wb_*", "res_en", "lr_load"]
modes = ["capture"]
input_ns = [0.0, 2.5]

[[timing.port]]
name = ["ready"]
modes = ["capture"]
output_ns = [0.0, 2.5]

[[timing.port]]
name = ["lr_data"]
modes = ["func", "capture"]
input_ns = [0.0, 0.150]

[[timing.port]]
name = ["lr_data"]
modes = ["shift"]
input_ns = [0.0, 20.15]

[[timing.port]]
name = ["res_x", "res_y"]
modes = ["func", "capture"]
input_ns = [0.0, 0.640]

[[timing.port]]
name = ["res_x", "res_y"]
modes = ["shift"]
input_ns = [0.0, 20.64]

[[timing.port]]
name = ["opnd_*"]
modes = ["func", "capture"]
output_ns = [0.0, 0.520]

[[timing.port]]
name = ["opnd_*"]
modes = ["shift"]
output_ns = [0.0, 20.52]

[[timing.port]]
name = ["scan_in"]
modes = ["shift"]
input_ns = [0.0, 9.0]

[[timing.port]]
name = ["scan_out"]
modes = ["shift"]
output_ns = [0.0, 6.5]

[[timing.port]]
name = ["scan_in"]
modes = ["capture"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_out"]
modes = ["capture"]
output_ns = [0.0, 1.5]

[[timing.port]]
name = ["scan_en"]
modes = ["capture"]
input_ns = [0.0, 3.25]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0
