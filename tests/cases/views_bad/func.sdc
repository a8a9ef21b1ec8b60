create_clock -name clk -period 1000 [get_ports clk]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
source /opt/signoff/sdc.tcl
set_input_delay {*}[at_mean_arrival clk] -max 450 [get_ports {d[*]}]
set_output_delay {*}[at_mean_arrival clk] -max 550 [get_ports q]
