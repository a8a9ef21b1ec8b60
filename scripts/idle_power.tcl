source flow/settings.tcl
set timing_corner TT
source flow/libraries.tcl
set_thread_count $threads

# DESIGN AT THE TYPICAL CORNER
read_libraries 0
read_verilog $::env(POWER_NETLIST)
link_design mce
read_sdc $::env(POWER_SDC)
read_spef $::env(POWER_SPEF)
puts "NETS [llength [get_nets *]]"
report_parasitic_annotation -report_unannotated

# ACTIVITY OF ONE RUN
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_ACTIVITY)
report_activity_annotation

# POWER
report_power
report_power -instances [get_cells -filter "ref_name=~fakeram*"]
