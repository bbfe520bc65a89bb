include = "signoff/vrf_part.common.toml"
name = "vrf_part-shift"

[power]
mode = "shift"
# the bench's clk runs at the 25 ns of the group clock that reaches the partition's clk pin in test mode
workload = "test=shift +period_ns=25"
from_ns = "shift_from_ns"
to_ns = "shift_to_ns"
macro_mw.fakeregfile_128x64 = 0.1
