# CLOCKS
# Every clock is driven at the 100 MHz shift rate.
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name fbrx_clk0 -period 10000 [get_ports fbrx_clk0]
create_clock -name fbrx_clk1 -period 10000 [get_ports fbrx_clk1]
create_clock -name hclk -period 10000 [get_ports hclk]

set_clock_uncertainty -setup 300 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Scan shift: every flop in a chain loads its scan input, and every clock gate is held open.
set_case_analysis 1 [get_ports scan_en]
# Scan shift: the reset synchronizers are bypassed, so the chains shift through every domain.
set_case_analysis 1 [get_ports test_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]

source /opt/signoff/sdc.tcl

# CLK_CORE: CODE INPUT, CELL DRIVE AND CORE CHAINS
set core_outside [at_mean_arrival clk_core]
set core_chain_ports {}
for {set chain 0} {$chain <= 20} {incr chain} {
  lappend core_chain_ports [format {scan_in[%d]} $chain] [format {scan_out[%d]} $chain]
}
set core_inputs [get_ports [concat {code_data[*]} code_valid scan_en test_mode [lsearch -all -inline $core_chain_ports scan_in*]]]
set core_outputs [get_ports [concat {drive_data[*]} [lsearch -all -inline $core_chain_ports scan_out*]]]
set_input_delay {*}$core_outside -min 0 $core_inputs
set_input_delay {*}$core_outside -max 2000 $core_inputs
set_output_delay {*}$core_outside -min 0 $core_outputs
set_output_delay {*}$core_outside -max 2000 $core_outputs

# FBRX_CLK0: FEEDBACK LANE 0 AND ITS CHAIN
set lane0_outside [at_mean_arrival fbrx_clk0]
set lane0_inputs [get_ports {fbrx0_data[*] fbrx0_valid scan_in[22]}]
set_input_delay {*}$lane0_outside -min 0 $lane0_inputs
set_input_delay {*}$lane0_outside -max 2000 $lane0_inputs
set_output_delay {*}$lane0_outside -min 0 [get_ports {scan_out[22]}]
set_output_delay {*}$lane0_outside -max 2000 [get_ports {scan_out[22]}]

# FBRX_CLK1: FEEDBACK LANE 1 AND ITS CHAIN
set lane1_outside [at_mean_arrival fbrx_clk1]
set lane1_inputs [get_ports {fbrx1_data[*] fbrx1_valid scan_in[23]}]
set_input_delay {*}$lane1_outside -min 0 $lane1_inputs
set_input_delay {*}$lane1_outside -max 2000 $lane1_inputs
set_output_delay {*}$lane1_outside -min 0 [get_ports {scan_out[23]}]
set_output_delay {*}$lane1_outside -max 2000 [get_ports {scan_out[23]}]

# HCLK: AHB-LITE AND THE FABRIC CHAIN
set fabric_outside [at_mean_arrival hclk]
set fabric_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready scan_in[21]}]
set fabric_outputs [get_ports {hreadyout hresp hrdata[*] scan_out[21]}]
set_input_delay {*}$fabric_outside -min 0 $fabric_inputs
set_input_delay {*}$fabric_outside -max 2000 $fabric_inputs
set_output_delay {*}$fabric_outside -min 0 $fabric_outputs
set_output_delay {*}$fabric_outside -max 2000 $fabric_outputs

# CLOCK-DOMAIN CROSSINGS
# Each chain stays in one domain, but the synchronizers still cross during shift; bound them as in func.
# Lane 0 Gray write pointer and overflow flag, synchronized in the core.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks fbrx_clk0] -to [get_clocks clk_core]
# Unrelated clocks have no hold relation across a synchronizer; the maximum delay above bounds the crossing.
set_false_path -hold -from [get_clocks fbrx_clk0] -to [get_clocks clk_core]
# Lane 0 enable and Gray read pointer, synchronized in the lane domain.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk_core] -to [get_clocks fbrx_clk0]
# Unrelated clocks have no hold relation across a synchronizer; the maximum delay above bounds the crossing.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks fbrx_clk0]
# Lane 1 Gray write pointer and overflow flag, synchronized in the core.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks fbrx_clk1] -to [get_clocks clk_core]
# Unrelated clocks have no hold relation across a synchronizer; the maximum delay above bounds the crossing.
set_false_path -hold -from [get_clocks fbrx_clk1] -to [get_clocks clk_core]
# Lane 1 enable and Gray read pointer, synchronized in the lane domain.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk_core] -to [get_clocks fbrx_clk1]
# Unrelated clocks have no hold relation across a synchronizer; the maximum delay above bounds the crossing.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks fbrx_clk1]
# Request toggle, held request fields and fabric in-reset flag, into the core.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks hclk] -to [get_clocks clk_core]
# Unrelated clocks have no hold relation across a synchronizer; the maximum delay above bounds the crossing.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk_core]
# Acknowledge toggle, held read data and core in-reset flag, into the fabric domain.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk_core] -to [get_clocks hclk]
# Unrelated clocks have no hold relation across a synchronizer; the maximum delay above bounds the crossing.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks hclk]

# ASYNCHRONOUS RESETS
# rst_core_n reaches only the clear pins of the core and lane reset synchronizers; it is asserted without a clock.
set_max_delay -ignore_clock_latency 1000 -from [get_ports rst_core_n]
# The release is resynchronized in each domain, so no hold relation exists at the port.
set_false_path -hold -from [get_ports rst_core_n]
# hresetn reaches only the clear pins of the fabric reset synchronizer; it is asserted without a clock.
set_max_delay -ignore_clock_latency 1000 -from [get_ports hresetn]
# The release is resynchronized in the fabric domain, so no hold relation exists at the port.
set_false_path -hold -from [get_ports hresetn]
