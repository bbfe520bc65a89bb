include = ["signoff/seafarer_vrf.common.toml", "signoff/seafarer_vrf.bumps.toml"]
name = "seafarer_vrf-shift"

[[macro]]
name = "vrf_part"
lef = "$part_views/vrf_part.lef"
gds = "build/vrf_part/9_final/final.gds"
lib = { slow = "$part_views/vrf_part_ss.lib", typical = "$part_views/vrf_part_tt.lib", fast = "$part_views/vrf_part_ff.lib" }
report = "build/signoff/vrf_part-shift/report.json"

[power]
mode = "shift"
workload = "test=shift"
from_ns = "shift_from_ns"
to_ns = "shift_to_ns"
macro_mw.fakeregfile_128x64 = 0.1
