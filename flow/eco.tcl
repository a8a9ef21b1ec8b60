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
set block [ord::get_db_block]
set db [ord::get_db]

# PORT BUFFERS
# Where the placer had buffered a port itself, the port got no buffer of its
# own at scan stitching, and a repair behind the tree can take the placer's
# buffer away (it did on code_valid). Every port that meets logic directly gets
# its buffer here, beside its pin, held like the others.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
proc buffered {iterm} {
  return [regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]
}
set port_master [$db findMaster $port_buffer_cell]
set core [$block getCoreArea]
set new_cells {}
set eco_nets {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND} || [$bterm getName] in $clock_ports} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] == 0} {
    continue
  }
  if {[$bterm getIoType] eq "INPUT"} {
    if {[llength [lsearch -all -inline -not [lmap iterm $iterms {buffered $iterm}] 1]] == 0} {
      continue
    }
  } elseif {[llength $iterms] == 1 && [buffered [lindex $iterms 0]]} {
    continue
  }
  set index [llength $new_cells]
  set buffer [odb::dbInst_create $block $port_master "port_buffer_eco_$index"]
  set inner [odb::dbNet_create $block "port_net_eco_$index"]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $inner
  }
  if {[$bterm getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  } else {
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $net
  }
  set pin [$bterm getBBox]
  set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - [$port_master getWidth])}]
  set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - [$port_master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  lappend new_cells $buffer
  lappend eco_nets $net $inner
  puts "ECO: port [$bterm getName] buffered"
}
global_connect
puts "ECO: [llength $new_cells] ports buffered"

# LEGALIZATION
# Fill goes, and every other cell is locked, so that only the new buffers move.
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new_cells $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# ROUTING OF THE CHANGED NETS
foreach {layer share} $route_adjustment {
  set_global_routing_layer_adjustment $layer $share
}
global_route -start_incremental
foreach net $eco_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $results/congestion.rpt
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $results/drc.rpt -verbose 1
set drc_count [llength [regexp -all -inline -line {^\s*violation type:} [read [set file [open $results/drc.rpt]]]]]
close $file
puts "ECO: $drc_count violations after detailed route"

# FILL
set fill_cells {}
foreach flavour {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavour
  }
}
filler_placement $fill_cells
global_connect
check_placement
check_antennas -report_file $results/antenna.rpt

# OUTPUT
write_def $results/eco.def
write_db $results/eco.odb

# TIMING ON EXTRACTED WIRES
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results/eco.spef
read_spef $results/eco.spef
report_clock_skew > $results/skew.rpt
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format full_clock_expanded > $results/worst_paths.rpt
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format full_clock_expanded > $results/worst_hold_paths.rpt
write_stage_summary $results/eco.rpt "port buffer ECO"
set file [open $results/eco.rpt a]
puts $file "port buffer ECO: [llength $new_cells] ports buffered, $drc_count violations"
close $file
