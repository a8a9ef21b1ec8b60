source $::env(FLOW_DIR)/settings.tcl
set timing_corner $::env(FLOW_CORNER)
source $::env(FLOW_DIR)/libraries.tcl
set_thread_count $threads

# DESIGN, PARASITICS AND CONSTRAINTS
# One corner a session, with the extraction that sign-off made of the same
# layout, so that each path can be read again with its wire delays apart.
read_libraries 0
read_db $::env(FLOW_INPUT)
set ::clock_tree_built 1

# The SPEF is read ahead of the SDC, as in sign-off, because at_mean_arrival
# picks each port's reference register from the clock arrivals at that moment.
read_spef $::env(FLOW_PARASITICS)
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# PATHS
# Each line of the list: max or min, the startpoint's pin or port, the endpoint's.
proc object {name} {
  set pins [get_pins -quiet $name]
  if {[llength $pins]} { return $pins }
  set ports [get_ports -quiet $name]
  if {[llength $ports]} { return $ports }
  error "no pin or port $name"
}

set output $::env(FLOW_OUTPUT)
close [open $output w]
set list [open $::env(FLOW_PATHS)]
while {[gets $list line] >= 0} {
  lassign $line side start end
  set file [open $output a]
  puts $file "PATH $side $start $end"
  close $file
  report_checks -path_delay $side -from [object $start] -to [object $end] -format full_clock_expanded \
    -fields {input_pin slew cap fanout} -digits 4 >> $output
}
close $list
