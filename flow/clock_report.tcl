source $::env(FLOW_DIR)/settings.tcl
if {[info exists ::env(FLOW_CORNER)]} {
  set timing_corner $::env(FLOW_CORNER)
}
source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/timing_summary.tcl
set_thread_count $threads
set results $::env(FLOW_RESULTS)
set failures {}

# DESIGN AND CONSTRAINTS
read_libraries 0
read_db $::env(FLOW_INPUT)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set parasitics [expr {[info exists ::env(FLOW_PARASITICS)] ? $::env(FLOW_PARASITICS) : "placement"}]
switch -- $parasitics {
  placement {
    estimate_parasitics -placement
  }
  global_route {
    set_routing_layers -signal $signal_layers -clock $clock_layers
    global_route
    estimate_parasitics -global_routing
  }
  default {
    read_spef $parasitics
  }
}
set block [ord::get_db_block]

# LIMITS
set core_insertion_limit 350.0               ;# ps, clk_core over every sink
set core_skew_limit      80.0
set lane_insertion_limit 200.0               ;# ps from the lane clock pin, the plan's own bound
set lane_spread_limit    40.0                ;# data minus clock at the capture flops
set port_register_share  0.05                ;# of the period, from the mean arrival

# CLOCK SINKS
# Every register clock pin and every macro clock pin, by clock. Clock gates are
# part of the tree, not sinks of it.
set sinks [dict create]
set macro_pins [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  set master [[ord::get_db] findMaster [get_property [get_cells -of_objects $pin] ref_name]]
  if {[string match ICG* [$master getName]] || [$master isBlock]} {
    continue
  }
  foreach clock [get_property $pin clocks] {
    dict lappend sinks [get_name $clock] $pin
  }
}
set macro_count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  incr macro_count
  set clock_pin_count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK"} {
      continue
    }
    incr clock_pin_count
    set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    dict set macro_pins [get_full_name $pin] 1
    set clocks [get_property $pin clocks]
    if {[llength $clocks] == 0} {
      lappend failures "macro [$inst getName] has no clock at its clock pin"
    }
    foreach clock $clocks {
      dict lappend sinks [get_name $clock] $pin
    }
  }
  if {$clock_pin_count == 0} {
    lappend failures "macro [$inst getName] has no pin of type CLOCK, so it is no sink"
  }
}

# ARRIVALS
# Late and early arrivals of the rising edge at each sink, derates included.
# Skew is judged on the late arrivals, which all take the same derate; the
# spread from the earliest early to the latest late arrival is given beside it
# and holds the derates as well.
proc arrivals {pins} {
  set rows {}
  foreach pin $pins {
    lappend rows [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise] [get_property $pin slew_max_rise] $pin]
  }
  return $rows
}
proc extreme {rows index op} {
  set values [lmap row $rows {lindex $row $index}]
  return [tcl::mathfunc::$op {*}$values]
}
proc average {values} {
  return [expr {[tcl::mathop::+ 0.0 {*}$values] / [llength $values]}]
}
set report [open $results/clock_report.rpt w]
puts $report "corner $timing_corner, parasitics from $parasitics, times in ps"
puts $report ""
puts $report [format "%-10s %6s %9s %9s %9s %9s %9s %9s %9s" clock sinks "late min" "late mean" "late max" skew "early min" "ocv span" "max slew"]
set arrival_rows [dict create]
foreach clock [lsort [dict keys $sinks]] {
  set rows [arrivals [dict get $sinks $clock]]
  dict set arrival_rows $clock $rows
  set late_min [extreme $rows 0 min]
  set late_mean [average [lmap row $rows {lindex $row 0}]]
  set late_max [extreme $rows 0 max]
  set early_min [extreme $rows 1 min]
  set slew_max [extreme $rows 2 max]
  puts $report [format "%-10s %6d %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f" $clock [llength $rows] \
    $late_min $late_mean $late_max [expr {$late_max - $late_min}] $early_min [expr {$late_max - $early_min}] $slew_max]
}

# MEAN INSERTION
# The same sinks, each taken midway between its early and late arrival. The
# derates are symmetric, so this is the underated arrival that the chip's tree
# balances against.
set sunk_macro_pins [dict create]
puts $report ""
puts $report "sinks are every register clock pin and the clock pins of all $macro_count macros"
puts $report [format "%-10s %9s %9s" clock "mean mid" macros]
foreach clock [lsort [dict keys $arrival_rows]] {
  set rows [dict get $arrival_rows $clock]
  set macro_rows 0
  foreach row $rows {
    set name [get_full_name [lindex $row 3]]
    if {[dict exists $macro_pins $name]} {
      dict set sunk_macro_pins $name 1
      incr macro_rows
    }
  }
  puts $report [format "%-10s %9.1f %9d" $clock [average [lmap row $rows {expr {([lindex $row 0] + [lindex $row 1]) / 2}}]] $macro_rows]
}
if {[dict size $sunk_macro_pins] != [dict size $macro_pins]} {
  lappend failures "[dict size $macro_pins] macro clock pins, [dict size $sunk_macro_pins] of them among the sinks"
}

# CLK_CORE INSERTION AND SKEW
set rows [dict get $arrival_rows clk_core]
set core_insertion [extreme $rows 0 max]
set core_skew [expr {$core_insertion - [extreme $rows 0 min]}]
if {$core_insertion > $core_insertion_limit} {
  lappend failures [format "clk_core insertion %.1f ps is over %.0f ps" $core_insertion $core_insertion_limit]
}
if {$core_skew > $core_skew_limit} {
  lappend failures [format "clk_core skew %.1f ps is over %.0f ps" $core_skew $core_skew_limit]
}
puts $report ""
puts $report "clk_core extremes"
foreach row [lrange [lsort -real -index 0 $rows] 0 2] {
  puts $report [format "  earliest %7.1f  %s" [lindex $row 0] [get_full_name [lindex $row 3]]]
}
foreach row [lrange [lsort -real -decreasing -index 0 $rows] 0 2] {
  puts $report [format "  latest   %7.1f  %s" [lindex $row 0] [get_full_name [lindex $row 3]]]
}
puts $report ""
puts $report "macro clock pins"
foreach row [lsort -real -index 0 [concat {*}[dict values $arrival_rows]]] {
  if {[dict exists $macro_pins [get_full_name [lindex $row 3]]]} {
    puts $report [format "  %7.1f late, slew %5.1f  %s" [lindex $row 0] [lindex $row 2] [get_full_name [lindex $row 3]]]
  }
}

# PORT REGISTERS
# Registers on port paths against the mean arrival of the clock's registers,
# macros left out. The lane ports are timed at the pin and judged below.
proc mean_arrival {rows} {
  set sum 0.0
  set count 0
  foreach row $rows {
    if {![dict exists $::macro_pins [get_full_name [lindex $row 3]]]} {
      set sum [expr {$sum + ([lindex $row 0] + [lindex $row 1]) / 2}]
      incr count
    }
  }
  return [expr {$sum / $count}]
}
puts $report ""
puts $report [format "%-10s %9s %9s %9s %9s" clock mean registers "worst off" limit]
foreach {clock inputs outputs} {
  clk_core {code_data[*] code_valid} {drive_data[*]}
  hclk {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready} {hreadyout hresp hrdata[*]}
} {
  set mean [mean_arrival [dict get $arrival_rows $clock]]
  set clock_pins {}
  foreach pin [get_fanout -from [get_ports $inputs] -endpoints_only -flat] {
    set cell [get_cells -of_objects $pin]
    if {[[[ord::get_db] findMaster [get_property $cell ref_name]] isBlock]} {
      continue
    }
    lappend clock_pins {*}[get_pins -of_objects $cell -filter "is_register_clock"]
  }
  foreach pin [get_fanin -to [get_ports $outputs] -startpoints_only -flat] {
    if {[get_property $pin is_register_clock]} {
      lappend clock_pins $pin
    }
  }
  set worst 0.0
  set worst_pin ""
  foreach pin [lsort -unique $clock_pins] {
    set off [expr {abs(([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2 - $mean)}]
    if {$off > $worst} {
      set worst $off
      set worst_pin $pin
    }
  }
  set limit [expr {$port_register_share * [get_property [get_clocks $clock] period]}]
  puts $report [format "%-10s %9.1f %9d %9.1f %9.1f  %s" $clock $mean [llength [lsort -unique $clock_pins]] $worst $limit \
    [expr {$worst_pin eq "" ? "" : [get_full_name $worst_pin]}]]
  if {$worst > $limit} {
    lappend failures [format "$clock port register %.1f ps off the mean arrival, over %.0f ps" $worst $limit]
  }
}

# LANE TREES AND CAPTURE SPREAD
# A capture flop takes its D from a lane pin through the pin's buffer and any
# hold buffers. Data minus clock is formed late against late and early against
# early, and the spread of each over the lane's capture flops is judged.
proc capture_pins {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isSequential] && [[$iterm getMTerm] getName] eq "D"} {
      lappend found $inst
    } elseif {[regexp {^(BUF|HB)} [$master getName]]} {
      set next [[$inst findITerm Y] getNet]
      if {$next ne "NULL"} {
        lappend found {*}[capture_pins $next]
      }
    }
  }
  return $found
}
puts $report ""
puts $report [format "%-10s %9s %9s %9s %9s" lane insertion "capture" "late spr" "early spr"]
foreach lane {0 1} {
  set clock fbrx_clk$lane
  set insertion [extreme [dict get $arrival_rows $clock] 0 max]
  set late {}
  set early {}
  foreach bterm [$block getBTerms] {
    if {![string match "fbrx${lane}_*" [$bterm getName]]} {
      continue
    }
    foreach inst [capture_pins [$bterm getNet]] {
      set data [get_pins "[$inst getName]/D"]
      set clock_pin [get_pins "[$inst getName]/CLK"]
      set data_late [expr {max([get_property $data arrival_max_rise], [get_property $data arrival_max_fall])}]
      set data_early [expr {min([get_property $data arrival_min_rise], [get_property $data arrival_min_fall])}]
      lappend late [expr {$data_late - [get_property $clock_pin arrival_max_rise]}]
      lappend early [expr {$data_early - [get_property $clock_pin arrival_min_rise]}]
    }
  }
  if {[llength $late] != 25} {
    lappend failures "lane $lane has [llength $late] capture flops, not 25"
    continue
  }
  set late_spread [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$late]}]
  set early_spread [expr {[tcl::mathfunc::max {*}$early] - [tcl::mathfunc::min {*}$early]}]
  puts $report [format "%-10s %9.1f %9d %9.1f %9.1f" $clock $insertion [llength $late] $late_spread $early_spread]
  if {$insertion > $lane_insertion_limit} {
    lappend failures [format "$clock insertion %.1f ps is over %.0f ps" $insertion $lane_insertion_limit]
  }
  if {max($late_spread, $early_spread) > $lane_spread_limit} {
    lappend failures [format "$clock capture spread %.1f ps is over %.0f ps" [expr {max($late_spread, $early_spread)}] $lane_spread_limit]
  }
}

# CLOCK SLEW
# Judged only where the constraints limit slew on clock paths; otherwise the
# largest slew at a sink stands in the table above.
set file [open $::env(FLOW_SDC)]
set sdc_text [read $file]
close $file
puts $report ""
if {[regexp -line {^\s*set_max_transition\s+(?:-clock_path\s+)?([0-9.]+)\s+(?:-clock_path\s+)?.*$} $sdc_text line limit] &&
    [string match *-clock_path* $line]} {
  set over 0
  foreach clock [dict keys $arrival_rows] {
    foreach row [dict get $arrival_rows $clock] {
      if {[lindex $row 2] > $limit} {
        incr over
      }
    }
  }
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ BUF* || ref_name =~ ICG*"] -filter "direction == input"] {
    if {[llength [get_property $pin clocks]] > 0 && [get_property $pin slew_max_rise] > $limit} {
      incr over
    }
  }
  puts $report "clock slew limit $limit ps: $over pins over"
  if {$over > 0} {
    lappend failures "$over clock-tree pins over the $limit ps slew limit"
  }
} else {
  puts $report "the constraints set no slew limit on clock paths"
}

# PORT MARGINS
# Worst setup and hold slack of the paths from each input group and to each
# output group, against the mode's port budgets. Some groups carry no timed
# path on purpose: scan_en and test_mode are held by case analysis, the reset
# releases have no hold relation, and in func every scan_out is gated low by
# scan_en. Any other group without a timed path fails.
set mode [file rootname [file tail $::env(FLOW_SDC)]]
set untimed [dict create \
  func {{scan controls setup} {scan controls hold} {resets hold} {scan outputs setup} {scan outputs hold}} \
  shift {{scan controls setup} {scan controls hold} {resets hold}}]
if {![dict exists $untimed $mode]} {
  lappend failures "no untimed port groups are known for mode $mode"
  dict set untimed $mode {}
}
set port_groups {
  codes           -from {code_data[*] code_valid}
  {lane 0}        -from {fbrx0_data[*] fbrx0_valid}
  {lane 1}        -from {fbrx1_data[*] fbrx1_valid}
  {AHB inputs}    -from {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}
  {scan inputs}   -from {scan_in[*]}
  {scan controls} -from {scan_en test_mode}
  resets          -from {rst_core_n hresetn}
  {drive bus}     -to {drive_data[*]}
  {AHB outputs}   -to {hreadyout hresp hrdata[*]}
  {scan outputs}  -to {scan_out[*]}
}
proc worst_path {direction ports path_delay} {
  set worst {}
  foreach end [find_timing_paths $direction $ports -path_delay $path_delay -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $end slack]
    if {[llength $worst] == 0 || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    }
  }
  return $worst
}
puts $report ""
puts $report "port margins in mode $mode, worst slack of the paths from or to each group"
puts $report [format "%-14s %6s %14s %14s" group ports setup hold]
set worst_lines {}
foreach {group direction names} $port_groups {
  set ports [get_ports -quiet $names]
  if {[llength $ports] == 0} {
    lappend failures "port group $group matches no port"
    continue
  }
  set columns {}
  foreach {check path_delay} {setup max hold min} {
    set worst [worst_path $direction $ports $path_delay]
    if {[llength $worst] == 0} {
      lappend columns "no timed path"
      if {"$group $check" ni [dict get $untimed $mode]} {
        lappend failures "port group $group has no timed $check path"
      }
      continue
    }
    lassign $worst slack from to
    lappend columns [format %.1f $slack]
    lappend worst_lines [format "  %-20s %s -> %s" "$group $check" $from $to]
    if {$slack < 0} {
      lappend failures [format "port group $group misses $check by %.1f ps" [expr {-$slack}]]
    }
  }
  puts $report [format "%-14s %6d %14s %14s" $group [llength $ports] {*}$columns]
}
puts $report "worst paths"
foreach line $worst_lines {
  puts $report $line
}

# TIMING AT THIS CORNER
write_stage_summary $results/timing.rpt "timing $timing_corner"

# VERDICT
foreach failure $failures {
  puts $report "FAIL $failure"
}
if {[llength $failures] == 0} {
  puts $report "PASS every clock target and port margin"
}
close $report
set file [open $results/clock_report.rpt]
puts [read $file]
close $file
if {[llength $failures] > 0} {
  error "[llength $failures] clock targets or port margins missed"
}
