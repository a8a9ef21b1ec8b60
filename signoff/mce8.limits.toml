# Eight-lane derivative (LANES 8, 21 macros): the same ports, clocks, modes,
# budgets and targets as the six-lane block. Its outline, derived from its own
# first synthesis at 54% starting utilization (a 2:1 die of 336.96 x 168.48 um),
# is fixed at its RTL freeze as the die-area goal at the end of this file.
kind = "block"
kit = "asap7"
cells = 104000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"

[power]
macro_mw.fakeram_256x64 = 3.0
macro_mw.fakeram7_128x64 = 2.0

[timing]
max_delay_ns = 1.0

# FUNCTIONAL CLOCKS
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["fbrx_clk0", "fbrx_clk1"]
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.060]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.120]

# SCAN SHIFT CLOCKS
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# FUNCTIONAL PORTS
[[timing.port]]
name = "code_*"
modes = ["func"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = "drive_*"
modes = ["func"]
output_ns = [0.0, 0.55]

[[timing.port]]
name = ["fbrx0_*", "fbrx1_*"]
modes = ["func"]
input_ns = [0.3, 0.9]
against = "pin"

[[timing.port]]
name = "h*"
modes = ["func"]
input_ns = [0.0, 1.6]
output_ns = [0.0, 1.6]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]

# SCAN SHIFT PORTS
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]

# DRIVERS AND LOADS
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# CODE PIN TO DRIVE PIN
[[goal]]
figure = "bench_latency_cycles"
max = 4

# SOLVER UPDATE RATE
[[goal]]
figure = "update_cycles_at_eight_lanes"
value = "bench_update_cycles * bench_solver_lanes / 8"
max = 520

# OUTLINE, FIXED AT THE DERIVATIVE'S RTL FREEZE
[[goal]]
figure = "die_area_um2"
max = 56772
