# REGION MEMBERS
# Synthesis names only registers and instances, so a region takes the named
# cells of its unit. The south band and the lane front ends also take the
# unnamed logic that serves only them: the segment comparators go in with their
# table and drive registers, the FIFO write logic with the lane's FIFO. Names
# are matched without the escapes of their brackets.
proc insts_matching {patterns} {
  set insts {}
  foreach inst [$::block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} {
      continue
    }
    set name [string map {\\ {}} [$inst getName]]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend insts $inst
        break
      }
    }
  }
  return $insts
}
proc serves_only {inst members} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    if {[llength [[$iterm getNet] getBTerms]] > 0} {
      return 0
    }
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal] && ![dict exists $members [$load getInst]]} {
        return 0
      }
    }
  }
  return 1
}
proc unit_cells {insts} {
  set members [dict create]
  foreach inst $insts {
    dict set members $inst 1
  }
  set work $insts
  while {[llength $work] > 0} {
    set inst [lindex $work end]
    set work [lreplace $work end end]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach source [[$iterm getNet] getITerms] {
        set driver [$source getInst]
        set master [$driver getMaster]
        if {![$source isOutputSignal] || [dict exists $members $driver] || [$driver getGroup] ne "NULL" ||
            [$master isSequential] || [$master isBlock]} {
          continue
        }
        if {[serves_only $driver $members]} {
          dict set members $driver 1
          lappend work $driver
        }
      }
    }
  }
  return [dict keys $members]
}
proc cells_area {insts} {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($::dbu * $::dbu)}]
  }
  return $area
}

# Every region is closed to the cells of other regions and to cells of none
# during global placement, so each box leaves room around it for shared logic
# and buffers.
proc region_of {name box members} {
  set region [odb::dbRegion_create $::block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}[lmap value $box {expr {round($value * $::dbu)}}]
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
  lassign $box x0 y0 x1 y1
  puts [format "REGIONS: %s holds %d cells of %.1f um2, box %.2f %.2f %.2f %.2f" \
    $name [llength $members] [cells_area $members] $x0 $y0 $x1 $y1]
}

# Height of a box of the given width that holds the cells at the region density.
proc sized_height {members width} {
  return [snap_up [expr {[cells_area $members] / $::region_density / $width}] $::row_height]
}

# DECODER SEGMENTS
region_of south_band [list $core_x0 $core_y0 $core_x1 [expr {$core_y0 + $south_band_height}]] \
  [unit_cells [insts_matching $south_band_patterns]]

# LANE CAPTURE FLOPS
# The flops that take a lane's data and valid straight from its pins stand in a
# column against those pins, so that every bit has the same short route.
set column_x1 [expr {$core_x0 + $capture_column_width}]
foreach lane {0 1} {
  set low Inf
  set high -Inf
  set capture_flops {}
  foreach bterm [$block getBTerms] {
    if {![string match "fbrx${lane}_*" [$bterm getName]]} {
      continue
    }
    set box [$bterm getBBox]
    set low [expr {min($low, double([$box yMin]) / $dbu)}]
    set high [expr {max($high, double([$box yMax]) / $dbu)}]
    foreach iterm [[$bterm getNet] getITerms] {
      if {[[[$iterm getInst] getMaster] isSequential] && [[$iterm getMTerm] getName] eq "D"} {
        lappend capture_flops [$iterm getInst]
      }
    }
  }
  region_of lane${lane}_capture [list $core_x0 [expr {$low - $row_height}] $column_x1 [expr {$high + $row_height}]] \
    $capture_flops
}

# LANE FRONT ENDS
# The rest of each lane front end fills the west strip beside its capture column.
set middle_y [snap_down [expr {($core_y0 + $core_y1) / 2}] $row_height]
set front_x1 [expr {$core_x0 + $west_strip - $macro_halo}]
region_of lane0_front [list $column_x1 $middle_y $front_x1 $core_y1] \
  [unit_cells [insts_matching [lindex $lane_front_patterns 0]]]
region_of lane1_front [list $column_x1 [expr {$core_y0 + $south_band_height}] $front_x1 $middle_y] \
  [unit_cells [insts_matching [lindex $lane_front_patterns 1]]]

# CORE RESET
# The core reset synchronizer drives the synchronous reset of every core flop in
# one cycle, so it stands on the die's centre line, in the central channel just
# below the middle band and clear of the weight macro.
lassign $core_reset_box reset_w reset_h
set reset_x [expr {min(max(($core_x0 + $core_x1) / 2, $channel_x0 + $reset_w / 2), $weight_x - $macro_halo - $reset_w / 2)}]
set reset_y [expr {$band_y0 - $reset_h / 2}]
region_of core_reset [list [expr {$reset_x - $reset_w / 2}] [expr {$reset_y - $reset_h / 2}] \
  [expr {$reset_x + $reset_w / 2}] [expr {$reset_y + $reset_h / 2}]] [unit_cells [insts_matching $core_reset_patterns]]

# SOLVER LANES
# A lane and the logic that serves only it stay in its pair's column, from its
# row's macros to the middle of the band. The columns stop at the central
# channel.
set band_middle [snap_down [expr {($band_y0 + $band_y1) / 2}] $row_height]
foreach channel $channels {
  lassign $channel unit x0 y0 x1 y1
  if {![regexp {^lane([0-9]+)$} $unit -> lane]} {
    continue
  }
  set column_x0 [expr {max($x0 - $macro_width - $pair_gap / 2, $core_x0)}]
  set column_x1 [expr {min($x1 + $macro_width + $pair_gap / 2, $core_x1)}]
  if {$column_x0 < $channel_x0 && $column_x1 > $channel_x0} {
    set column_x1 $channel_x0
  }
  if {$column_x0 < $channel_x1 && $column_x1 > $channel_x1} {
    set column_x0 $channel_x1
  }
  if {$y0 < $band_y0} {
    set box [list $column_x0 [expr {$y0 - $macro_halo}] $column_x1 $band_middle]
  } else {
    set box [list $column_x0 $band_middle $column_x1 $core_y1]
  }
  region_of lane${lane}_datapath $box [unit_cells [insts_matching [list "u_solver.g_lane\\\[$lane\\\].*"]]]
}

# SOLVER CENTRE AND SELECTOR
# The centre takes the central channel from the band to the code input rows
# under the north edge. The selector stands at the foot of the channel beside
# the weight macro's pins, between the macro and the tables.
set centre_insts {}
foreach inst [insts_matching {u_solver.*}] {
  if {![string match u_solver.u_fetch.* [$inst getName]]} {
    lappend centre_insts $inst
  }
}
region_of solver_centre [list $channel_x0 $band_y0 $channel_x1 [expr {$core_y1 - $code_input_depth}]] [unit_cells $centre_insts]
set selector_cells [unit_cells [insts_matching {u_selector.*}]]
set selector_y0 [expr {$core_y0 + $south_band_height}]
set selector_x1 [expr {$weight_x - $macro_halo}]
region_of selector [list $channel_x0 $selector_y0 $selector_x1 \
  [expr {$selector_y0 + [sized_height $selector_cells [expr {$selector_x1 - $channel_x0}]]}]] $selector_cells

# REGISTER BLOCK AND CORE CONTROL
# Both stand in the east strip against the AHB-Lite pins, the register block
# centred on them and the core control south of it.
set strip_x0 [expr {$core_x1 - $east_strip + $macro_halo}]
set strip_width [expr {$core_x1 - $strip_x0}]
set register_cells [unit_cells [insts_matching {u_regs.*}]]
set control_cells [unit_cells [insts_matching {u_ctrl.*}]]
set register_height [sized_height $register_cells $strip_width]
set register_y0 [snap_down [expr {($core_y0 + $core_y1 - $register_height) / 2}] $row_height]
set control_y0 [expr {$register_y0 - [sized_height $control_cells $strip_width]}]
region_of register_block [list $strip_x0 $register_y0 $core_x1 [expr {$register_y0 + $register_height}]] $register_cells
region_of core_control [list $strip_x0 $control_y0 $core_x1 $register_y0] $control_cells
