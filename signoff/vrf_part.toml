include = "signoff/vrf_part.common.toml"

[power]
workload = "test=workload"
from_ns = "workload_from_ns"
to_ns = "workload_to_ns"
macro_mw.fakeregfile_128x64 = 1.5
