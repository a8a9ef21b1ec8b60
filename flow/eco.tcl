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

# SLEW AND LOAD ON EXTRACTED WIRES
# Sign-off judges slew and load on every net, those that case analysis holds
# constant too, but the constraints hold scan_en and test_mode, so no earlier
# repair sees their nets. test_mode's inverter drives a net across the block,
# and read 408 ps against the 320 ps limit at sign-off. The two ports are let
# go for one design-rule repair on the extraction, and only what it adds or
# resizes is placed and routed again with the port buffers.
set new_cells {}
set eco_nets {}
set_dont_use $dont_use_cells
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results/before_repair.spef
read_spef $results/before_repair.spef
set held_ports [get_ports {scan_en test_mode}]
unset_case_analysis $held_ports
report_check_types -max_slew -max_capacitance -violators > $results/electrical_before.rpt
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}
repair_design
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters_before $name] && [dict get $masters_before $name] eq [[$inst getMaster] getName]} {
    continue
  }
  lappend new_cells $inst
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend eco_nets $net
    }
  }
  puts "ECO: [$inst getName] ([[$inst getMaster] getName]) from the design-rule repair"
}
puts "ECO: [llength $new_cells] cells added or resized by the design-rule repair"
read_sdc $::env(FLOW_SDC)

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
set repaired [llength $new_cells]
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
  set index [expr {[llength $new_cells] - $repaired}]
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
puts "ECO: [expr {[llength $new_cells] - $repaired}] ports buffered"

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
unset_case_analysis $held_ports
report_check_types -max_slew -max_capacitance -violators > $results/electrical.rpt
read_sdc $::env(FLOW_SDC)
report_clock_skew > $results/skew.rpt
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format full_clock_expanded > $results/worst_paths.rpt
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format full_clock_expanded > $results/worst_hold_paths.rpt
write_stage_summary $results/eco.rpt "port buffer ECO"
set file [open $results/eco.rpt a]
puts $file "port buffer ECO: $repaired cells from the design-rule repair, [expr {[llength $new_cells] - $repaired}] ports buffered, $drc_count violations"
close $file
