# REGION MEMBERS
# Synthesis names only registers and instances, so a region takes the named
# cells of its unit and then the unnamed logic that serves only them: the
# segment comparators go in with their table and drive registers, the FIFO write
# logic with the lane's FIFO.
proc insts_matching {patterns} {
  set insts {}
  foreach inst [$::block getInsts] {
    if {[$inst getGroup] ne "NULL"} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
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
proc region_of {name box insts} {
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
  set region [odb::dbRegion_create $::block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}[lmap value $box {expr {round($value * $::dbu)}}]
  set group [odb::dbGroup_create $region $name]
  foreach inst [dict keys $members] {
    $group addInst $inst
  }
  puts "REGIONS: $name holds [llength $insts] named cells and [expr {[dict size $members] - [llength $insts]}] more that serve only them"
}

# DECODER SEGMENTS
region_of south_band [list $core_x0 $core_y0 $core_x1 [expr {$core_y0 + $south_band_height}]] \
  [insts_matching $south_band_patterns]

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
region_of lane0_front [list $column_x1 $middle_y $front_x1 $core_y1] [insts_matching [lindex $lane_front_patterns 0]]
region_of lane1_front [list $column_x1 [expr {$core_y0 + $south_band_height}] $front_x1 $middle_y] \
  [insts_matching [lindex $lane_front_patterns 1]]

# CORE RESET
# The core reset synchronizer drives the synchronous reset of every core flop in
# one cycle, so it stands at the centre of the die, in the central channel.
lassign $core_reset_box reset_w reset_h
set reset_x [expr {min(max(($core_x0 + $core_x1) / 2, $channel_x0 + $reset_w / 2), $channel_x1 - $reset_w / 2)}]
set reset_y [expr {($band_y0 + $band_y1) / 2}]
region_of core_reset [list [expr {$reset_x - $reset_w / 2}] [expr {$reset_y - $reset_h / 2}] \
  [expr {$reset_x + $reset_w / 2}] [expr {$reset_y + $reset_h / 2}]] [insts_matching $core_reset_patterns]
