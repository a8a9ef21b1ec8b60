# EDGES AND TRACKS
set die [$block getDieArea]
set die_x1 [expr {double([$die xMax]) / $dbu}]
set die_y1 [expr {double([$die yMax]) / $dbu}]
set track_offset 0.012                 ;# M4 and M5 share this track grid
set track_pitch 0.048

# Places ports in the order given, evenly from one position along an edge to
# another, each on the nearest track of the pin layer.
proc spread_pins {ports edge from to} {
  set count [llength $ports]
  set step [expr {($to - $from) / $count}]
  set layer [expr {$edge in {south north} ? $::pin_layer_ns : $::pin_layer_ew}]
  set index 0
  foreach port $ports {
    set along [expr {$from + ($index + 0.5) * $step}]
    set along [expr {$::track_offset + round(($along - $::track_offset) / $::track_pitch) * $::track_pitch}]
    switch -- $edge {
      south {set location [list $along 0]}
      north {set location [list $along $::die_y1]}
      west  {set location [list 0 $along]}
      east  {set location [list $::die_x1 $along]}
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}
proc bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}
proc width_of {name} {
  return [llength [get_ports "$name\[*\]"]]
}

# SOUTH: DRIVE BUS AND CORE CLOCK
# Drive bit 0 is at the west end. The clock and reset pins stand at the x that
# was fixed with the outline, and the drive pins keep one pitch on both sides
# of them.
set drive [bus drive_data [width_of drive_data]]
set clock_x $pin_centre_x
set south_x0 $pin_corner_keepout
set south_x1 [expr {$die_x1 - $pin_corner_keepout}]
set west_run [expr {$clock_x - $clock_pin_gap - $south_x0}]
set east_run [expr {$south_x1 - $clock_x - $clock_pin_gap}]
set west_count [expr {round([llength $drive] * $west_run / ($west_run + $east_run))}]
spread_pins [lrange $drive 0 [expr {$west_count - 1}]] south $south_x0 [expr {$clock_x - $clock_pin_gap}]
spread_pins [lrange $drive $west_count end] south [expr {$clock_x + $clock_pin_gap}] $south_x1
spread_pins {clk_core rst_core_n} south [expr {$clock_x - 1}] [expr {$clock_x + 1}]

# NORTH: CODES ABOVE THE CENTRAL CHANNEL, SCAN IN THE EAST THIRD
set code [concat [bus code_data [width_of code_data]] code_valid]
set code_half [expr {$code_pin_span / 2}]
spread_pins $code north [expr {$code_centre_x - $code_half}] [expr {$code_centre_x + $code_half}]
set scan {scan_en test_mode}
foreach in [bus scan_in [width_of scan_in]] out [bus scan_out [width_of scan_out]] {
  lappend scan $in $out
}
spread_pins $scan north [expr {2 * $die_x1 / 3 + $pin_corner_keepout}] [expr {$die_x1 - $pin_corner_keepout}]

# WEST: FEEDBACK LANES
# Each lane's clock stands in the middle of its data and valid pins, lane 0 in
# the upper half and lane 1 in the lower half, listed from south to north.
foreach lane {0 1} centre [list [expr {3 * $die_y1 / 4}] [expr {$die_y1 / 4}]] {
  set data [bus fbrx${lane}_data [width_of fbrx${lane}_data]]
  set half [expr {[llength $data] / 2}]
  set ports [concat [lrange $data 0 [expr {$half - 1}]] fbrx_clk$lane fbrx${lane}_valid [lrange $data $half end]]
  set span [expr {[llength $ports] * $lane_pin_pitch / 2}]
  spread_pins $ports west [expr {$centre - $span}] [expr {$centre + $span}]
}

# EAST: AHB-LITE
set ahb [concat [bus hwdata [width_of hwdata]] [bus haddr [width_of haddr]] [bus hsize [width_of hsize]] \
  hwrite [bus htrans [width_of htrans]] hready hsel hresetn hclk hresp hreadyout [bus hrdata [width_of hrdata]]]
set span [expr {[llength $ahb] * $ahb_pin_pitch / 2}]
spread_pins $ahb east [expr {$die_y1 / 2 - $span}] [expr {$die_y1 / 2 + $span}]

# EVERY PORT PLACED
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] has no place in the pin plan"
  }
}
