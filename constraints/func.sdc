# CLOCKS
create_clock -name clk_core -period 1000 [get_ports clk_core]
create_clock -name fbrx_clk0 -period 2000 [get_ports fbrx_clk0]
create_clock -name fbrx_clk1 -period 2000 [get_ports fbrx_clk1]
create_clock -name hclk -period 4000 [get_ports hclk]

set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -setup 60 [get_clocks {fbrx_clk0 fbrx_clk1}]
set_clock_uncertainty -setup 120 [get_clocks hclk]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Functional mode: scan shift is off, and the reset synchronizers are not bypassed.
set_case_analysis 0 [get_ports scan_en]
# Functional mode: test_mode only bypasses the reset synchronizers during shift.
set_case_analysis 0 [get_ports test_mode]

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

# CLK_CORE: CODE INPUT AND CELL DRIVE
set core_outside [at_mean_arrival clk_core]
set code_ports [get_ports {code_data[*] code_valid}]
set_input_delay {*}$core_outside -min 0 $code_ports
set_input_delay {*}$core_outside -max 450 $code_ports
set_output_delay {*}$core_outside -min 0 [get_ports {drive_data[*]}]
set_output_delay {*}$core_outside -max 550 [get_ports {drive_data[*]}]

# FBRX_CLK0: FEEDBACK LANE 0
set lane0_ports [get_ports {fbrx0_data[*] fbrx0_valid}]
set_input_delay -clock fbrx_clk0 -min 300 $lane0_ports
set_input_delay -clock fbrx_clk0 -max 900 $lane0_ports

# FBRX_CLK1: FEEDBACK LANE 1
set lane1_ports [get_ports {fbrx1_data[*] fbrx1_valid}]
set_input_delay -clock fbrx_clk1 -min 300 $lane1_ports
set_input_delay -clock fbrx_clk1 -max 900 $lane1_ports

# HCLK: AHB-LITE
set fabric_outside [at_mean_arrival hclk]
set ahb_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set ahb_outputs [get_ports {hreadyout hresp hrdata[*]}]
set_input_delay {*}$fabric_outside -min 0 $ahb_inputs
set_input_delay {*}$fabric_outside -max 1600 $ahb_inputs
set_output_delay {*}$fabric_outside -min 0 $ahb_outputs
set_output_delay {*}$fabric_outside -max 1600 $ahb_outputs

# SCAN PORTS
# Chains 0 to 20 shift on clk_core, chain 21 on hclk, 22 on fbrx_clk0 and 23 on fbrx_clk1.
set core_chain_ports {}
for {set chain 0} {$chain <= 20} {incr chain} {
  lappend core_chain_ports [format {scan_in[%d]} $chain] [format {scan_out[%d]} $chain]
}
set scan_core_in [get_ports [concat scan_en [lsearch -all -inline $core_chain_ports scan_in*]]]
set scan_core_out [get_ports [lsearch -all -inline $core_chain_ports scan_out*]]
set_input_delay {*}$core_outside -min 0 $scan_core_in
set_input_delay {*}$core_outside -max 200 $scan_core_in
set_output_delay {*}$core_outside -min 0 $scan_core_out
set_output_delay {*}$core_outside -max 200 $scan_core_out

set_input_delay {*}$fabric_outside -min 0 [get_ports {scan_in[21]}]
set_input_delay {*}$fabric_outside -max 800 [get_ports {scan_in[21]}]
set_output_delay {*}$fabric_outside -min 0 [get_ports {scan_out[21]}]
set_output_delay {*}$fabric_outside -max 800 [get_ports {scan_out[21]}]

set lane0_outside [at_mean_arrival fbrx_clk0]
set_input_delay {*}$lane0_outside -min 0 [get_ports {scan_in[22]}]
set_input_delay {*}$lane0_outside -max 400 [get_ports {scan_in[22]}]
set_output_delay {*}$lane0_outside -min 0 [get_ports {scan_out[22]}]
set_output_delay {*}$lane0_outside -max 400 [get_ports {scan_out[22]}]

set lane1_outside [at_mean_arrival fbrx_clk1]
set_input_delay {*}$lane1_outside -min 0 [get_ports {scan_in[23]}]
set_input_delay {*}$lane1_outside -max 400 [get_ports {scan_in[23]}]
set_output_delay {*}$lane1_outside -min 0 [get_ports {scan_out[23]}]
set_output_delay {*}$lane1_outside -max 400 [get_ports {scan_out[23]}]

# CLOCK-DOMAIN CROSSINGS
# Lane 0 Gray write pointer and overflow flag, synchronized in the core; the FIFO words are selected by that pointer.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks fbrx_clk0] -to [get_clocks clk_core]
# Unrelated clocks have no hold relation across a synchronizer; the maximum delay above bounds the crossing.
set_false_path -hold -from [get_clocks fbrx_clk0] -to [get_clocks clk_core]
# Lane 0 enable and Gray read pointer, synchronized in the lane domain.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk_core] -to [get_clocks fbrx_clk0]
# Unrelated clocks have no hold relation across a synchronizer; the maximum delay above bounds the crossing.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks fbrx_clk0]
# Lane 1 Gray write pointer and overflow flag, synchronized in the core; the FIFO words are selected by that pointer.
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
