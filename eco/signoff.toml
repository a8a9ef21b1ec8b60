design = "designs/eco.json"

[files]
synth = "build/synth_eco/mce.synth.v"
def = "build/flow/final/mce.def"
gds = "build/flow/final/mce.gds"

# METAL-ONLY ECO
# The command holds the layers listed here to the start. The ECO's new and
# stripped nets route on M2 and M3, and a tapped net keeps its wires and gains
# a branch from wherever the router joins it, up to M6. The ECO so changes M1
# (the via landings on the spare pins) to M6 and V1 to V5, and V6 and every
# layer from M7 up stay as in the base.
[frozen]
start = "build/flow/final_base/mce.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["V6", "M7", "V7", "M8", "V8", "M9"]
reason = "release 1.2 changes the register block's address decode on spare gates of the base, in metal alone"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The 29 new nets, the 6 nets that lost a pin and the 20 that gained one
# (eco/metal_eco.tcl prints them). More would mean that the router moved a
# neighbour.
[[goal]]
figure = "nets_rerouted"
max = 55
