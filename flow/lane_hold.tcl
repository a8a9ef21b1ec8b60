# SHIFT-MODE HOLD AT THE LANE INPUTS
# The shift constraints launch lane data at the mean arrival of the lane clock
# with no minimum delay, where the functional ones leave 300 ps after the pin
# edge. The lane inputs take the shift bound on top of their own here, so that
# the flow's one hold repair serves both modes. Setup keeps the functional bound.
foreach lane {0 1} {
  set_input_delay {*}[at_mean_arrival fbrx_clk$lane] -min 0 -add_delay \
    [get_ports [list "fbrx${lane}_data\[*\]" fbrx${lane}_valid]]
}
