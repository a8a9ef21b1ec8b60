# CORE AND GRID
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}
proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}

# COLUMNS
# Width beyond the minimum widens the pair channels up to the full row length
# first. The central channel is then centred on the code pins as far as the
# strips allow, since the code bus runs down it.
set spare [expr {$core_x1 - $core_x0 - $core_width_min}]
set pair_channel [expr {$pair_channel_min + min($pair_channel_max - $pair_channel_min, $spare / ($west_pairs + $east_pairs))}]
set pair_channel [snap_down $pair_channel $macro_grid_x]
set pair_width [expr {2 * $macro_step + $pair_channel}]
set west_width [expr {$west_pairs * $pair_width + ($west_pairs - 1) * $pair_gap}]
set east_width [expr {$east_pairs * $pair_width + ($east_pairs - 1) * $pair_gap}]
set west_limit [snap_up [expr {$core_x0 + $west_strip_min + $west_width}] $macro_grid_x]
set east_limit [snap_down [expr {$core_x1 - $east_strip_min - $east_width - $central_channel}] $macro_grid_x]
set channel_x0 [snap_down [expr {$code_centre_x - $central_channel / 2}] $macro_grid_x]
set channel_x0 [expr {min(max($channel_x0, $west_limit), $east_limit)}]
set channel_x1 [expr {$channel_x0 + $central_channel}]

# ROWS
set lower_y [snap_up [expr {$core_y0 + $south_band_height + $macro_halo}] $macro_grid_y]
set upper_y [snap_down [expr {$core_y1 - $macro_height}] $macro_grid_y]
set band_y0 [expr {$lower_y + $macro_height + $macro_halo}]
set band_y1 [expr {$upper_y - $macro_halo}]

# PAIR PLACEMENT
# West pairs stand against the central channel and east pairs start at its
# east edge, so each strip takes what the pairs leave.
set channels {}
foreach row {lower upper} {
  set row_y [expr {$row eq "lower" ? $lower_y : $upper_y}]
  foreach side {west east} {
    set side_pairs [dict get $pairs "$row $side"]
    if {$side eq "west"} {
      set x [expr {$channel_x0 - [llength $side_pairs] * $pair_width - ([llength $side_pairs] - 1) * $pair_gap}]
    } else {
      set x $channel_x1
    }
    foreach pair $side_pairs {
      lassign $pair unit first second
      set first_x [snap_up $x $macro_grid_x]
      set second_x [expr {$first_x + $macro_step + $pair_channel}]
      place_macro -macro_name [$first getName] -location [list $first_x $row_y] -orientation MY -exact
      place_macro -macro_name [$second getName] -location [list $second_x $row_y] -orientation R0 -exact
      lappend channels [list $unit [expr {$first_x + $macro_width}] $row_y $second_x [expr {$row_y + $macro_height}]]
      puts [format "FLOORPLAN: %s pair in the %s %s row from %.3f to %.3f um" $unit $side $row $first_x [expr {$second_x + $macro_width}]]
      set x [expr {$second_x + $macro_step + $pair_gap}]
    }
  }
}
set west_strip [expr {[lindex [lsort -real -index 1 $channels] 0 1] - $macro_width - $core_x0}]
set east_strip [expr {$core_x1 - [lindex [lsort -real -decreasing -index 3 $channels] 0 3] - $macro_width}]

# WEIGHT MACRO
# It stands in the central channel, level with the top of the lower row and
# four sites from the east pair beside it, with its pins facing west. Their
# halos overlap, so no short rows lie between them. The band then stays free
# for the routes between the solver centre and the lanes, and the selector sits
# between the macro and the tables.
set weight [lindex $weight_macros 0]
set weight_width [expr {double([[$weight getMaster] getWidth]) / $dbu}]
set weight_height [expr {double([[$weight getMaster] getHeight]) / $dbu}]
set weight_x [snap_down [expr {$channel_x1 - $weight_width - 4 * $macro_grid_x}] $macro_grid_x]
set weight_y [snap_down [expr {$lower_y + $macro_height - $weight_height}] $macro_grid_y]
place_macro -macro_name [$weight getName] -location [list $weight_x $weight_y] -orientation R0 -exact
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# CHANNEL DENSITY
# A strip along each pin edge keeps room for the macro interface registers and
# their hold buffers, and the middle of the channel takes lane logic. The weight
# macro's pin edge gets such a strip too. The
# blockages stop short of the end caps, which the placement check would else
# find under them.
set tap_width [expr {double([[[ord::get_db] findMaster $tap_master] getWidth]) / $dbu}]
foreach channel $channels {
  lassign $channel unit x0 y0 x1 y1
  set rows_x0 [expr {$x0 + $macro_halo + $tap_width + 2 * $site_width}]
  set rows_x1 [expr {$x1 - $macro_halo - $tap_width - 2 * $site_width}]
  foreach {strip_x0 strip_x1} [list $rows_x0 [expr {$x0 + $macro_halo + $channel_pin_strip}] \
                                    [expr {$x1 - $macro_halo - $channel_pin_strip}] $rows_x1] {
    set blockage [odb::dbBlockage_create $block {*}[lmap value [list $strip_x0 $y0 $strip_x1 $y1] {expr {round($value * $dbu)}}]]
    $blockage setMaxDensity $channel_max_density
  }
}
set strip_x1 [expr {$weight_x - $macro_halo}]
set blockage [odb::dbBlockage_create $block {*}[lmap value [list [expr {$strip_x1 - $channel_pin_strip}] $weight_y \
  $strip_x1 [expr {$weight_y + $weight_height}]] {expr {round($value * $dbu)}}]]
$blockage setMaxDensity $channel_max_density

# FLOORPLAN FIGURES
puts [format "FLOORPLAN: south band %.2f um, macro rows at %.2f and %.2f um, middle band %.2f um" \
  $south_band_height $lower_y $upper_y [expr {$band_y1 - $band_y0}]]
puts [format "FLOORPLAN: central channel %.2f to %.2f um, pair channels %.2f um, west strip %.2f um, east strip %.2f um" \
  $channel_x0 $channel_x1 $pair_channel $west_strip $east_strip]
puts [format "FLOORPLAN: weight macro at %.2f %.2f um" $weight_x $weight_y]
