current_design mce
create_clock -name clk -period 1000.0000 [get_ports {clk}]
set_propagated_clock [get_clocks {clk}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {d[0]}]
set_input_delay 450.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {d[0]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {d[1]}]
set_input_delay 450.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {d[1]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {q}]
set_output_delay 550.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {q}]
source /opt/signoff/sdc.tcl
set_driving_cell -library asap7sc7p5t_INVBUF_RVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_R -pin {Y} [get_ports {d[0]}]
