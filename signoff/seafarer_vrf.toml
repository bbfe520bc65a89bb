include = ["signoff/seafarer_vrf.common.toml", "signoff/seafarer_vrf.bumps.toml"]

[[macro]]
name = "vrf_part"
lef = "$part_views/vrf_part.lef"
gds = "build/vrf_part/9_final/final.gds"
lib = { slow = "$part_views/vrf_part_ss.lib", typical = "$part_views/vrf_part_tt.lib", fast = "$part_views/vrf_part_ff.lib" }
report = "build/signoff/vrf_part/report.json"

[power]
workload = "test=workload"
from_ns = "workload_from_ns"
to_ns = "workload_to_ns"
macro_mw.fakeregfile_128x64 = 1.5
