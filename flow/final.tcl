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

# FINAL NETLIST
# Taps, fill and decap cells have no function and stay out of the netlist.
set physical_only {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match DECAP* [$master getName]] || [string match FILLER* [$master getName]]} {
    lappend physical_only [$master getName]
  }
}
write_verilog -remove_cells [lsort -unique $physical_only] $results/mce.v
