# The base is release 1.1's RTL laid out with spare cells; eco is release 1.2,
# the base with its metal-only ECO (signoff run ... -D variant=base).
include = ["signoff/mce.limits.toml", "signoff/common.toml", "signoff/$variant.toml"]
name = "mce-$variant"

[vars]
variant = "eco"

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
