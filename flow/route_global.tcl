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
source $::env(FLOW_DIR)/lane_hold.tcl
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
set_routing_layers -signal $signal_layers -clock $clock_layers

# GLOBAL ROUTE
# A quarter of the tracks on M2 to M4, which carry the cells' pin access, and
# a tenth above are held back for the detailed router, as on the placed design's
# estimate. With a quarter on every layer, one to four gcell edges in the lanes'
# band stayed a track over, with free tracks beside them.
foreach {layer share} $route_adjustment {
  set_global_routing_layer_adjustment $layer $share
}
tee -variable route_log [list global_route -allow_congestion -congestion_iterations 30 \
  -congestion_report_file $results/congestion.rpt -verbose]
set overflow 0
regexp {(\d+) gcell edges exceed} $route_log -> overflow
puts "ROUTE: $overflow gcell edges over capacity after global route"
estimate_parasitics -global_routing
write_stage_summary $results/before_repair.rpt "global route before repair"

# TIMING REPAIR ON ROUTED WIRES
set hold_margin 20                           ;# ps, as after the tree
global_route -start_incremental
repair_design
repair_timing -setup -hold -hold_margin $hold_margin -skip_gate_cloning
detailed_placement
global_route -end_incremental
check_placement

# The detailed route stage takes its guides from a route made again on this
# placement, so the overflow that counts is that of a whole route made here.
tee -variable final_log [list global_route -allow_congestion -congestion_iterations 30 \
  -congestion_report_file $results/congestion_final.rpt -verbose]
set overflow 0
regexp {(\d+) gcell edges exceed} $final_log -> overflow
estimate_parasitics -global_routing

# REPORTS
report_clock_skew > $results/skew.rpt
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format full_clock_expanded > $results/worst_paths.rpt
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format full_clock_expanded > $results/worst_hold_paths.rpt
write_stage_summary $results/route_global.rpt "global route"
set file [open $results/route_global.rpt a]
puts $file "global route: $overflow gcell edges over capacity"
close $file
puts "ROUTE: $overflow gcell edges over capacity after repair"

# OUTPUT
write_guides $results/route.guide
write_def $results/route_global.def
write_db $results/route_global.odb

# Detailed routing needs a global route without overflow.
if {$overflow > 0} {
  error "global route leaves $overflow gcell edges over capacity"
}
