source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/libraries.tcl
set_thread_count $threads
set results $::env(FLOW_RESULTS)

# FINAL DEF
read_db $::env(FLOW_INPUT)
write_def $results/mce.def

# LEF FILES FOR THE GDS MERGE
set file [open $results/lef_files.txt w]
puts $file [join $lef_files \n]
close $file
