# Power at rest: the last 24 cycles of the workload run, which the bench ends
# only after 24 quiet cycles with no request offered or outstanding.
include = "signoff/snoop_slice.toml"
name = "snoop_slice-idle"

[power]
from_ns = 30022.0
to_ns = 30048.0
