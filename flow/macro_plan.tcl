# MACRO QUERY
set block [ord::get_db_block]
set capture_code {}
set capture_sample {}
set weight_macros {}
set lane_macros [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set name [$inst getName]
  switch -- [$master getName] {
    fakeram_256x64 {
      if {[string match u_capture.* $name] && [string match *${capture_code_key}* $name]} {
        lappend capture_code $inst
      } elseif {[string match u_capture.* $name] && [string match *${capture_sample_key}* $name]} {
        lappend capture_sample $inst
      } elseif {[string match u_solver.* $name] && [regexp $lane_macro_pattern $name -> lane]} {
        dict lappend lane_macros $lane $inst
      } else {
        error "macro $name fits no place of the floorplan"
      }
    }
    fakeram7_128x64 {
      lappend weight_macros $inst
    }
    default {
      error "macro $name of [$master getName] fits no place of the floorplan"
    }
  }
}

# LANE COUNT
set lanes [dict size $lane_macros]
if {$lanes < 6 || $lanes > 9} {
  error "the netlist has $lanes solver lanes, the floorplan takes 6 to 9"
}
for {set lane 0} {$lane < $lanes} {incr lane} {
  if {![dict exists $lane_macros $lane] || [llength [dict get $lane_macros $lane]] != 2} {
    error "solver lane $lane does not have exactly two macros"
  }
}
if {[llength $capture_code] != 2 || [llength $capture_sample] != 2 || [llength $weight_macros] != 1} {
  error "expected two code, two sample and one weight macro, found [llength $capture_code], [llength $capture_sample] and [llength $weight_macros]"
}
puts "MACROS: $lanes solver lanes, [expr {4 + 2 * $lanes + 1}] macros"

# PAIRS BY ROW AND SIDE
# The lower row takes the larger half of the L + 2 pairs, and the west side of
# each row the larger half of its pairs. The capture pair stands at the west
# end of its row, and the lanes fill the lower row and then the upper, each
# from west to east. Each pair is listed west to east. The first macro of a
# pair is mirrored (MY) so that both pin edges face the pair's channel.
proc by_name {insts} {
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $insts]
}
set pair_count [expr {$lanes + 2}]
set pairs [dict create]
set lane 0
foreach row {lower upper} row_count [list [expr {($pair_count + 1) / 2}] [expr {$pair_count / 2}]] \
    capture [list [list capture_sample {*}[by_name $capture_sample]] [list capture_code {*}[by_name $capture_code]]] {
  set row_pairs [list $capture]
  while {[llength $row_pairs] < $row_count} {
    lappend row_pairs [list lane$lane {*}[by_name [dict get $lane_macros $lane]]]
    incr lane
  }
  set west_count [expr {($row_count + 1) / 2}]
  dict set pairs "$row west" [lrange $row_pairs 0 [expr {$west_count - 1}]]
  dict set pairs "$row east" [lrange $row_pairs $west_count end]
}
set west_pairs [expr {max([llength [dict get $pairs {lower west}]], [llength [dict get $pairs {upper west}]])}]
set east_pairs [expr {max([llength [dict get $pairs {lower east}]], [llength [dict get $pairs {upper east}]])}]

set dbu [$block getDbUnitsPerMicron]
set ram_master [[lindex $capture_code 0] getMaster]
set macro_width [expr {double([$ram_master getWidth]) / $dbu}]
set macro_step [expr {ceil($macro_width / $macro_grid_x - 1e-6) * $macro_grid_x}]
set macro_height [expr {double([$ram_master getHeight]) / $dbu}]
set pair_width_min [expr {2 * $macro_step + $pair_channel_min}]
set core_width_min [expr {$west_strip_min + $west_pairs * $pair_width_min + ($west_pairs - 1) * $pair_gap \
                          + $central_channel + $east_pairs * $pair_width_min + ($east_pairs - 1) * $pair_gap + $east_strip_min}]
puts [format "MACROS: %d pairs west and %d east of the channel need a core of at least %.2f um" \
  $west_pairs $east_pairs $core_width_min]
