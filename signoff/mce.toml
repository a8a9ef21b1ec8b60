# The six-lane block, LANES 6 with 17 macros.
include = ["signoff/mce.limits.toml", "signoff/common.toml"]
name = "mce"
design = "design.json"

# HAND-OFF VIEWS
[[rebuilt]]
committed = "views/mce.lef"
built = "build/views/mce.lef"

[[rebuilt]]
committed = "views/mce_func.sdc"
built = "build/views/mce_func.sdc"

[[rebuilt]]
committed = "views/mce_shift.sdc"
built = "build/views/mce_shift.sdc"

[[rebuilt]]
committed = "views/mce_pins.csv"
built = "build/views/mce_pins.csv"

# POWER
# Full load is the workload's solve, between the times that the bench prints.
[power]
workload = "test=workload"
from_ns = "power_from_ns"
to_ns = "power_to_ns"

[files]
synth = "build/synth/mce.synth.v"
def = "build/flow/final/mce.def"
gds = "build/flow/final/mce.gds"
