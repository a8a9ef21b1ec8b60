source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/timing_summary.tcl
source [file join [file dirname [info script]] endpoints.tcl]
set_thread_count $threads
set results $::env(FLOW_RESULTS)
file mkdir $results

# DESIGN AND CONSTRAINTS
# Ideal clocks and the placement's wire estimate, as in the placed timing
# report.
read_libraries 0
read_db $::env(FLOW_INPUT)
read_constraints $::env(FLOW_SDC)
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# STEP RECORD
# The SLVT share counts standard cells less taps, fill and decap, as the
# project's SLVT check does.
proc slvt_share {} {
  set counted 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour] || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
      continue
    }
    incr counted
    if {$flavour eq "SL"} {
      incr slvt
    }
  }
  return [expr {100.0 * $slvt / $counted}]
}

proc record_step {steps name} {
  write_endpoints $::results/$name.tsv
  set design [design_summary]
  puts $steps [join [list $name [dict get $design cells] [format %.1f [dict get $design cell_area]] \
    [format %.2f [dict get $design utilization]] [format %.2f [slvt_share]]] \t]
  flush $steps
}

set steps [open $results/steps.tsv w]
puts $steps [join {step cells cell_area utilization slvt} \t]
record_step $steps placed

# SIZING WITHOUT SLVT
set slvt_cells [get_lib_cells *_ASAP7_75t_SL]
set_dont_use $slvt_cells
repair_timing -setup -sequence size
estimate_parasitics -placement
record_step $steps sized

# SIZING AND THRESHOLD SWAPS
# Freeing the SLVT cells also frees those of the flow's dont-use list, so that
# list is set again.
unset_dont_use $slvt_cells
set_dont_use $dont_use_cells
repair_timing -setup -sequence {size vt_swap}
estimate_parasitics -placement
record_step $steps slvt

# FULL SETUP REPAIR
# Every setup move of the clock tree stage's repair, still on ideal clocks.
repair_timing -setup -skip_gate_cloning
estimate_parasitics -placement
record_step $steps repaired
close $steps
