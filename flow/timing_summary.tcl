# SLACK BY PATH GROUP
# One line per endpoint from the timer, gathered into the worst and total
# negative slack of each path group (a clock, path delay or asynchronous).
proc slack_by_group {path_delay file_name} {
  report_checks -path_delay $path_delay -group_path_count 100000 -endpoint_path_count 1 -format end > $file_name
  set slacks [dict create]
  set group ""
  set file [open $file_name]
  while {[gets $file line] >= 0} {
    if {[regexp {^(?:max|min)_delay/(?:setup|hold) group (.+)$} $line -> group]} {
      set group [string map {{ } _} $group]
      continue
    }
    if {[regexp {^(\S+) \(\S+\)\s+\S+\s+\S+\s+(-?[0-9.]+)} $line -> endpoint slack] ||
        [regexp {^(\S+)\s+\S+\s+\S+\s+(-?[0-9.]+) \(} $line -> endpoint slack]} {
      dict lappend slacks $group $slack
    }
  }
  close $file
  set summary [dict create]
  dict for {group values} $slacks {
    set total 0.0
    foreach slack $values {
      if {$slack < 0} {
        set total [expr {$total + $slack}]
      }
    }
    dict set summary $group [list [tcl::mathfunc::min {*}$values] $total [llength $values]]
  }
  return $summary
}

# CELLS, AREA AND THRESHOLDS
# Standard-cell area leaves out fill, macros are counted apart, and the
# threshold shares count the cells of each flavour by their name suffix.
proc design_summary {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cell_area 0.0
  set macro_area 0.0
  set cells 0
  set flavours [dict create R 0 L 0 SL 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    if {[$master getType] eq "CORE_SPACER"} {
      continue
    }
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
      dict incr flavours $flavour
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
  return [dict create cells $cells cell_area $cell_area macro_area $macro_area core_area $core_area \
    utilization [expr {100 * ($cell_area + $macro_area) / $core_area}] \
    rvt [dict get $flavours R] lvt [dict get $flavours L] slvt [dict get $flavours SL]]
}

proc write_stage_summary {file_name stage} {
  set design [design_summary]
  set setup [slack_by_group max [file rootname $file_name]_setup_endpoints.rpt]
  set hold [slack_by_group min [file rootname $file_name]_hold_endpoints.rpt]
  set file [open $file_name w]
  puts $file [format "%s: utilization %.1f %% (cells %.1f um2, macros %.1f um2, core %.1f um2)" $stage \
    [dict get $design utilization] [dict get $design cell_area] [dict get $design macro_area] [dict get $design core_area]]
  puts $file [format "%s: cells %d, RVT %.1f %%, LVT %.1f %%, SLVT %.1f %%" $stage [dict get $design cells] \
    [expr {100.0 * [dict get $design rvt] / [dict get $design cells]}] \
    [expr {100.0 * [dict get $design lvt] / [dict get $design cells]}] \
    [expr {100.0 * [dict get $design slvt] / [dict get $design cells]}]]
  foreach group [lsort [dict keys $setup]] {
    lassign [dict get $setup $group] worst total count
    puts $file [format "%s: setup %-12s worst %8.1f ps tns %10.1f ps endpoints %d" $stage $group $worst $total $count]
  }
  foreach group [lsort [dict keys $hold]] {
    lassign [dict get $hold $group] worst total count
    puts $file [format "%s: hold  %-12s worst %8.1f ps tns %10.1f ps endpoints %d" $stage $group $worst $total $count]
  }
  close $file
  set file [open $file_name]
  puts [read $file]
  close $file
}
