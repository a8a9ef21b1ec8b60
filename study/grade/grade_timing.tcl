source $::env(FLOW_DIR)/settings.tcl
set timing_corner $::env(FLOW_CORNER)
source $::env(FLOW_DIR)/libraries.tcl
set study_dir [file dirname [info script]]
source $study_dir/endpoints.tcl
set_thread_count $threads
set output $::env(FLOW_OUTPUT)

# DESIGN, PARASITICS AND CONSTRAINTS
# The routed layout is read as the router's database or, for the timer that
# sign-off runs, as the final DEF. The SPEF is read ahead of the SDC, as
# sign-off reads it, since at_mean_arrival picks each port's reference register
# from the clock arrivals of that moment.
if {[file extension $::env(FLOW_INPUT)] eq ".def"} {
  read_libraries 1
  read_def $::env(FLOW_INPUT)
} else {
  read_libraries 0
  read_db $::env(FLOW_INPUT)
}
set ::clock_tree_built 1
read_spef $::env(FLOW_PARASITICS)
read_constraints $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# ENDPOINTS
write_endpoints $output

# WORST PATH OF EACH CLASS
# The report script draws the classes and lists the worst setup path of each,
# from a port or the clock pin of its register or macro.
set paths [file rootname $output].paths
exec python3 $study_dir/grade_report.py worst $output [file rootname $output].list
close [open $paths w]
set list [open [file rootname $output].list]
while {[gets $list line] >= 0} {
  lassign $line class start end
  set file [open $paths a]
  puts $file "PATH $class $start $end"
  close $file
  report_checks -path_delay max -from [get_pins_or_ports $start] -to [get_pins_or_ports $end] \
    -format full_clock_expanded -fields {input_pin slew cap fanout} -digits 4 >> $paths
}
close $list
