source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/timing_summary.tcl
source $::env(FLOW_DIR)/corners.tcl
set_thread_count $threads
set results $::env(FLOW_RESULTS)

# DESIGN AND CONSTRAINTS
read_corner_libraries {SS FF}
read_db $::env(FLOW_INPUT)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# GUIDES
# The guides come from a global route made again with the adjustment of the
# last stage, which gives the same routes on the same placement.
foreach {layer share} $route_adjustment {
  set_global_routing_layer_adjustment $layer $share
}
global_route -congestion_report_file $results/congestion.rpt

# DETAILED ROUTE
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $results/drc.rpt -verbose 1
set drc_count [llength [regexp -all -inline -line {^\s*violation type:} [read [set file [open $results/drc.rpt]]]]]
close $file
puts "ROUTE: $drc_count violations after detailed route"

# FILL
# Each threshold flavour has its own implant, so every flavour brings its own
# decap and filler cells.
set fill_cells {}
foreach flavour {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavour
  }
}
filler_placement $fill_cells
global_connect
check_placement

# ANTENNAS
check_antennas -report_file $results/antenna.rpt

# OUTPUT
# The database is written ahead of extraction, which drops the router's patches.
write_def $results/route.def
write_db $results/route.odb

# TIMING ON EXTRACTED WIRES
# The timer sees the extraction once it is read back, for both corners alike,
# since the platform has one set of rules.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results/route.spef
read_spef $results/route.spef
report_clock_skew > $results/skew.rpt
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format full_clock_expanded > $results/worst_paths.rpt
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format full_clock_expanded > $results/worst_hold_paths.rpt
write_stage_summary $results/route.rpt "detailed route"
set file [open $results/route.rpt a]
puts $file "detailed route: $drc_count violations"
close $file
