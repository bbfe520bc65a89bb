include = "signoff/vrf_part.common.toml"
name = "vrf_part-shift"

[power]
mode = "shift"
workload = "test=shift"
from_ns = "shift_from_ns"
to_ns = "shift_to_ns"
macro_mw.fakeregfile_128x64 = 0.1
