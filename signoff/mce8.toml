# The eight-lane derivative, LANES 8 with 21 macros.
include = ["signoff/mce8.limits.toml", "signoff/common.toml"]
name = "mce8"
design = "designs/mce8.json"

# HAND-OFF VIEWS
[[rebuilt]]
committed = "views/mce8/mce.lef"
built = "build/mce8/views/mce.lef"

[[rebuilt]]
committed = "views/mce8/mce_func.sdc"
built = "build/mce8/views/mce_func.sdc"

[[rebuilt]]
committed = "views/mce8/mce_shift.sdc"
built = "build/mce8/views/mce_shift.sdc"

[[rebuilt]]
committed = "views/mce8/mce_pins.csv"
built = "build/mce8/views/mce_pins.csv"

# POWER
# Full load is the workload's solve, between the times that the bench prints.
[power]
workload = "test=workload"
from_ns = "power_from_ns"
to_ns = "power_to_ns"

[files]
synth = "build/mce8/synth/mce.synth.v"
def = "build/mce8/flow/final/mce.def"
gds = "build/mce8/flow/final/mce.gds"
