source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/libraries.tcl
set_thread_count $threads
set results $::env(FLOW_RESULTS)
set failures {}

# DESIGN AND CONSTRAINTS
# A constraint that matches nothing only warns in the timer, so every warning of
# read_sdc fails this stage.
read_libraries 0
read_db $::env(FLOW_INPUT)
tee -variable sdc_log [list read_sdc $::env(FLOW_SDC)]
foreach line [split $sdc_log \n] {
  if {[regexp {WARNING|ERROR} $line]} {
    lappend failures "constraints: $line"
  }
}
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
# The platform gives M8 and M9 no resistance, which stops any analysis of the
# grid; these are the extraction rules' values.
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CONSTRAINT COVERAGE
# Every endpoint is timed and every register clocked. Inputs without a delay are
# listed only, since the asynchronous resets are bounded by a maximum delay.
check_setup -verbose > $results/check_setup_all.rpt
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks > $results/check_setup.rpt
set file [open $results/check_setup.rpt]
set setup_log [read $file]
close $file

# The spare flops' clock pins stay tied until the tree is built, so they are
# the only unclocked pins that the placed design may have.
set warnings {}
foreach line [split $setup_log \n] {
  if {[string match Warning:* $line]} {
    lappend warnings [list [string range $line 9 end] {}]
  } elseif {[regexp {^\s+(\S+)$} $line -> pin] && [llength $warnings] > 0} {
    lset warnings end 1 [concat [lindex $warnings end 1] [list $pin]]
  }
}
foreach warning $warnings {
  lassign $warning text pins
  if {[string match *unclocked* $text]} {
    set others [lsearch -all -inline -not -glob $pins {spare_*/CLK}]
    if {[llength $others] == 0 && [llength $pins] > 0} {
      puts "CHECK: [llength $pins] unclocked spare flop clock pins, tied until the tree"
      continue
    }
    set text "[llength $others] unclocked register or latch pins besides the spare flops, [lindex $others 0] first"
  }
  lappend failures "constraints: $text"
}

# PLACEMENT
if {[catch {check_placement -verbose -report_file_name $results/check_placement.rpt} message]} {
  lappend failures "placement: $message"
}

# MACROS
# Each macro lies in the core, on the site and row grid, fixed, and clear of the
# others.
set core [$block getCoreArea]
set row_step [expr {round($row_height * $dbu)}]
set site_step [expr {round($site_width * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name: outside the core"
  }
  if {([$box xMin] - [$core xMin]) % $site_step || ([$box yMin] - [$core yMin]) % $row_step} {
    lappend failures "macro $name: off the placement grid"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name: not fixed ([$inst getPlacementStatus])"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macro $name: overlaps [$other getName]"
    }
  }
  lappend macros $inst
}

# SUPPLIES
# Every supply pin of every cell and macro is on its net, and each net's grid is
# one connected piece that reaches the block pins.
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr open_supplies
      if {$open_supplies <= 10} {
        lappend failures "supply: [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if {$open_supplies > 10} {
  lappend failures "supply: [expr {$open_supplies - 10}] more supply pins are open"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $results/grid_$net.rpt} message]} {
    lappend failures "supply: $net grid: $message"
  }
}

# SCAN CONNECTIONS
set open_scan 0
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  foreach pin {SI SE} {
    if {[[$inst findITerm $pin] getNet] eq "NULL"} {
      incr open_scan
    }
  }
}
if {$open_scan > 0} {
  lappend failures "scan: $open_scan scan inputs are open"
}

# TIMING
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {slew capacitance fanout} \
  -format full_clock_expanded > $results/worst_paths.rpt
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format full > $results/worst_hold_paths.rpt
report_checks -path_delay max -group_path_count 100000 -endpoint_path_count 1 -format end > $results/endpoints.rpt

# Slack by clock and by unit, from one line per endpoint.
set slack_by_group [dict create]
set unit_worst [dict create]
set unit_failing [dict create]
set unit_endpoint [dict create]
set file [open $results/endpoints.rpt]
set group ""
while {[gets $file line] >= 0} {
  if {[regexp {^max_delay/setup group (.+)$} $line -> group]} {
    set group [string map {{ } _} $group]
    continue
  }
  if {![regexp {^(\S+) \(\S+\)\s+\S+\s+\S+\s+(-?[0-9.]+)} $line -> endpoint slack] &&
      ![regexp {^(\S+)\s+\S+\s+\S+\s+(-?[0-9.]+) \(} $line -> endpoint slack]} {
    continue
  }
  dict lappend slack_by_group $group $slack
  set unit [lindex [split $endpoint .] 0]
  if {[regexp {^(u_solver\.[^.]*lane\[[0-9]+\])\.} $endpoint -> lane]} {
    set unit $lane
  }
  if {[string first / $unit] >= 0 || $unit eq $endpoint} {
    set unit ports
  }
  if {![dict exists $unit_worst $unit] || $slack < [dict get $unit_worst $unit]} {
    dict set unit_worst $unit $slack
    dict set unit_endpoint $unit $endpoint
  }
  if {$slack < 0} {
    dict incr unit_failing $unit
  }
}
close $file

# PER-UNIT WORST PATHS
set file [open $results/unit_paths.rpt w]
foreach unit [lsort [dict keys $unit_worst]] {
  puts $file "UNIT $unit worst slack [dict get $unit_worst $unit] ps at [dict get $unit_endpoint $unit]"
}
close $file
foreach unit [lsort [dict keys $unit_worst]] {
  set endpoint [dict get $unit_endpoint $unit]
  set pins [get_pins -quiet $endpoint]
  if {[llength $pins] == 0} {
    set pins [get_ports -quiet $endpoint]
  }
  if {[llength $pins] > 0} {
    report_checks -path_delay max -to $pins -format full >> $results/unit_paths.rpt
  }
}

# ROUTING ESTIMATE
foreach {layer share} $route_adjustment {
  set_global_routing_layer_adjustment $layer $share
}
tee -variable route_log [list global_route -allow_congestion -congestion_report_file $results/congestion.rpt]
set overflow 0
regexp {(\d+) gcell edges exceed} $route_log -> overflow

# SUMMARY
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] ne "CORE_SPACER"} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
set file [open $results/report_place.rpt w]
puts $file [format "utilization %.1f %% (cells %.1f um2, macros %.1f um2, core %.1f um2)" \
  [expr {100 * ($cell_area + $macro_area) / $core_area}] $cell_area $macro_area $core_area]
puts $file [format "cells %d" [llength [$block getInsts]]]
foreach group [lsort [dict keys $slack_by_group]] {
  set slacks [dict get $slack_by_group $group]
  set worst [tcl::mathfunc::min {*}$slacks]
  set total 0.0
  foreach slack $slacks {
    if {$slack < 0} {
      set total [expr {$total + $slack}]
    }
  }
  puts $file [format "setup %-12s worst %8.1f ps tns %10.1f ps endpoints %d" $group $worst $total [llength $slacks]]
}
tee -variable hold_log {report_worst_slack -min -digits 1}
regexp {(-?[0-9.]+)\s*$} [string trim $hold_log] -> hold_worst
puts $file "hold worst $hold_worst ps (ideal clocks)"
puts $file "global route: $overflow gcell edges over the adjusted capacity"
foreach unit [lsort [dict keys $unit_worst]] {
  puts $file [format "unit %-16s worst %8.1f ps failing endpoints %d" $unit [dict get $unit_worst $unit] \
    [expr {[dict exists $unit_failing $unit] ? [dict get $unit_failing $unit] : 0}]]
}
foreach failure $failures {
  puts $file "FAIL $failure"
}
close $file
set file [open $results/report_place.rpt]
puts [read $file]
close $file

# VERDICT
if {[llength $failures] > 0} {
  error "[llength $failures] checks of the placed design failed"
}
