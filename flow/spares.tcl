source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/libraries.tcl
set_thread_count $threads
set results $::env(FLOW_RESULTS)

# DESIGN
read_libraries 0
read_db $::env(FLOW_INPUT)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# ROWS
# Rows are already cut around the macros and their halos, so every row box is
# free for standard cells. They are kept by row height for quick lookup.
set row_height_dbu [expr {round($row_height * $dbu)}]
set site [expr {round($site_width * $dbu)}]
set row_spans [dict create]
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  dict lappend row_spans [expr {[$box yMin] / $row_height_dbu}] [list [$box xMin] [$box xMax] [$box yMin]]
}

# The macros' pin strips and the channel mouths beside them keep room for the
# interface registers and their hold buffers, so no cluster goes within a
# halo and a strip of a macro.
set macro_boxes {}
set keep_out [expr {round(($macro_halo + $channel_pin_strip) * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] - $keep_out}] [expr {[$box yMin] - $keep_out}] \
      [expr {[$box xMax] + $keep_out}] [expr {[$box yMax] + $keep_out}]]
  }
}

# A row position for a cluster at (x, y), or nothing where there is no row or
# the point is too near a macro.
proc row_position {x y} {
  foreach box $::macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return {}
    }
  }
  set index [expr {$y / $::row_height_dbu}]
  if {![dict exists $::row_spans $index]} {
    return {}
  }
  foreach span [dict get $::row_spans $index] {
    lassign $span x0 x1 row_y
    if {$x >= $x0 && $x <= $x1 - 2 * $::dbu} {
      return [list [expr {$x0 + $::site * (($x - $x0) / $::site)}] $row_y]
    }
  }
  return {}
}

# CLUSTERS
set tie_master [$db findMaster $spare_tie_cell]
set spare_cells {}
set cluster_points {}

# Each cluster brings 28 pins into a few square microns, so it goes to the
# emptiest rows near its point: the least cell area in a window of one
# cluster's size, on a 1 um grid, plus a tenth of a square micron for each
# micron away. The search widens where the point is on or beside a macro.
set occupancy [dict create]
foreach inst [$block getInsts] {
  if {![string match CORE* [[$inst getMaster] getType]]} {
    continue
  }
  set box [$inst getBBox]
  dict incr occupancy "[expr {[$box xMin] / $dbu}],[expr {[$box yMin] / $dbu}]" [expr {[$box dx] * [$box dy]}]
}

proc cluster_position {x y} {
  for {set reach $::spare_search} {$reach <= 8 * $::spare_search} {incr reach $::spare_search} {
    set best {}
    set best_score inf
    for {set dx -$reach} {$dx <= $reach} {incr dx} {
      for {set dy -$reach} {$dy <= $reach} {incr dy} {
        set cx [expr {round($x / $::dbu) + $dx}]
        set cy [expr {round($y / $::dbu) + $dy}]
        set position [row_position [expr {$cx * $::dbu}] [expr {$cy * $::dbu}]]
        if {$position eq ""} {
          continue
        }
        set fill 0
        for {set bx [expr {$cx - 3}]} {$bx < $cx + 3} {incr bx} {
          for {set by [expr {$cy - 2}]} {$by < $cy + 2} {incr by} {
            if {[dict exists $::occupancy "$bx,$by"]} {
              incr fill [dict get $::occupancy "$bx,$by"]
            }
          }
        }
        set score [expr {double($fill) / $::dbu / $::dbu + 0.1 * hypot($dx, $dy)}]
        if {$score < $best_score} {
          set best_score $score
          set best $position
        }
      }
    }
    if {$best ne ""} {
      return $best
    }
  }
  error "no row for a cluster near ([expr {$x / $::dbu}], [expr {$y / $::dbu}])"
}

proc add_cluster {name x y} {
  lassign [cluster_position $x $y] px py
  set low [odb::dbNet_create $::block "${name}_low"]
  $low setSigType SIGNAL
  set source [odb::dbInst_create $::block $::tie_master "${name}_source"]
  foreach iterm [$source getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $low
    }
  }
  set cells [list $source]
  foreach {cell count} $::spare_cluster {
    set master [$::db findMaster $cell]
    set kind [string tolower [lindex [split $cell _] 0]]
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $::block $master "${name}_${kind}_$index"]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getSigType] ni {POWER GROUND}} {
          $iterm connect $low
        }
      }
      lappend cells $inst
    }
  }
  # The flops' clock pins are tied like the inputs until the tree stands, and
  # then hang on its leaves, so the flops carry no dont_touch.
  foreach inst $cells {
    $inst setLocation $px $py
    $inst setPlacementStatus PLACED
    if {![string match DFF* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
    }
    lappend ::spare_cells $inst
  }
  $low setDoNotTouch 1
  lappend ::cluster_points [list $name $px $py]
}

# Grid clusters sit at the centre of each grid cell.
lassign $spare_grid columns grid_rows
set pitch_x [expr {double([$core dx]) / $columns}]
set pitch_y [expr {double([$core dy]) / $grid_rows}]
for {set row 0} {$row < $grid_rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {[$core xMin] + ($column + 0.5) * $pitch_x}]
    set y [expr {[$core yMin] + ($row + 0.5) * $pitch_y}]
    add_cluster [format "spare_c%02dr%d" $column $row] $x $y
  }
}

# The register block and the core control, whose AHB-Lite registers a later
# change most likely touches, get a cluster more at their centre.
foreach {label pattern} $spare_units {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach inst [$block getInsts] {
    if {[string match "${pattern}*" [string map {\\ {}} [$inst getName]]]} {
      lassign [$inst getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
  }
  if {$count == 0} {
    error "no cell of $pattern"
  }
  add_cluster "spare_$label" [expr {$sum_x / $count}] [expr {$sum_y / $count}]
}

# GAPS
# Where a grid point moved off a macro, some row points can be left too far
# from every cluster. A cluster goes to the farthest such point until none is
# left, with the legalizer's spread kept in hand.
set limit [expr {($spare_reach - $spare_spread) * $dbu}]
set step [expr {round($spare_sample_step * $dbu)}]
set samples {}
foreach row $rows {
  lassign $row x0 y0 x1 y1
  set y [expr {($y0 + $y1) / 2}]
  for {set x $x0} {$x <= $x1} {incr x $step} {
    lappend samples $x $y
  }
}
set gap_index 0
while {1} {
  set worst_distance 0
  set worst {}
  foreach {x y} $samples {
    set nearest inf
    foreach point $cluster_points {
      set distance [expr {hypot([lindex $point 1] - $x, [lindex $point 2] - $y)}]
      if {$distance < $nearest} {
        set nearest $distance
        if {$nearest <= $limit} {
          break
        }
      }
    }
    if {$nearest > $worst_distance} {
      set worst_distance $nearest
      set worst [list $x $y]
    }
  }
  if {$worst_distance <= $limit} {
    break
  }
  if {$gap_index >= 20} {
    error "row points still lie [expr {$worst_distance / $dbu}] um from every cluster after 20 added clusters"
  }
  puts [format "SPARES: gap of %.1f um at (%.1f, %.1f)" [expr {$worst_distance / $dbu}] \
    [expr {[lindex $worst 0] / double($dbu)}] [expr {[lindex $worst 1] / double($dbu)}]]
  add_cluster [format "spare_g%02d" $gap_index] {*}$worst
  incr gap_index
}

# LEGALIZATION
# The neighbours stay movable: with them locked, the rows were too full for a
# cluster's 29 cells, which were scattered up to 57 um from their point. The
# legalizer now moves the neighbours by about 2 um at most.
detailed_placement
check_placement
global_connect

set area 0
foreach inst $spare_cells {
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
puts [format "SPARES: %d clusters, %d cells, %.1f um2" [llength $cluster_points] [llength $spare_cells] $area]

# OUTPUT
write_def $results/spares.def
write_db $results/spares.odb
