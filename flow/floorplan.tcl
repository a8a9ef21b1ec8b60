source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/scan_rules.tcl
set_thread_count $threads
set results $::env(FLOW_RESULTS)

# DESIGN
read_libraries 1
read_verilog $::env(FLOW_NETLIST)
link_design mce
source $::env(FLOW_DIR)/macro_plan.tcl

# AREA FROM THE NETLIST
set cell_area 0.0
set macro_area 0.0
set scan_growth 0.0
set cells 0
set scan_flops 0
set db [ord::get_db]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  incr cells
  set twin [scan_twin $inst]
  if {$twin ne ""} {
    set twin_master [$db findMaster $twin]
    if {$twin_master eq "NULL"} {
      error "no scan twin $twin in the libraries"
    }
    set scan_growth [expr {$scan_growth + double([$twin_master getWidth]) * [$twin_master getHeight] / ($dbu * $dbu) - $area}]
    incr scan_flops
  }
}

# OUTLINE
# Taps are estimated at one per two tap distances in each row, plus two end caps
# for each piece of row between macros; the report below gives the figure after
# tapcell.
set tap [$db findMaster $tap_master]
set tap_area [expr {double([$tap getWidth]) * [$tap getHeight] / ($dbu * $dbu)}]
set need [expr {$cell_area + $scan_growth + $macro_area}]
set core_estimate [expr {$need / $target_utilization}]
set rows_estimate [expr {sqrt($core_estimate / $die_aspect) / $row_height}]
set macro_rows [expr {2 * $macro_height / $row_height}]
set taps_estimate [expr {$rows_estimate * (sqrt($core_estimate * $die_aspect) / (2 * $tap_distance) + 2) + 2 * $macro_rows * ($west_pairs + $east_pairs + 2)}]
set need [expr {$need + $taps_estimate * $tap_area}]
set core_target [expr {$need / $target_utilization}]
set m $core_margin
set a $die_aspect
set die_h [expr {(($a + 1) * 2 * $m + sqrt(pow(($a + 1) * 2 * $m, 2) - 4 * $a * (4 * $m * $m - $core_target))) / (2 * $a)}]
set die_h [expr {round($die_h / $outline_step) * $outline_step}]
puts [format "OUTLINE: this netlist alone would give a die %.2f um high" $die_h]

# FIXED OUTLINE
# The outline was fixed at RTL freeze from the netlist of that commit. A later
# netlist that would move the utilization off the target by more than the
# tolerance stops here, since the outline no longer fits it.
set die_w $die_width
set die_h $die_height
set fixed_utilization [expr {$need / (($die_w - 2 * $m) * ($die_h - 2 * $m))}]
if {abs($fixed_utilization - $target_utilization) > $utilization_tolerance} {
  error [format "the fixed outline would be %.1f%% full, against %.0f%%" [expr {100 * $fixed_utilization}] [expr {100 * $target_utilization}]]
}
if {$die_w - 2 * $m < $core_width_min} {
  error [format "the macro plan needs a core %.2f um wide, the fixed outline gives %.2f" $core_width_min [expr {$die_w - 2 * $m}]]
}
set core_w [expr {$die_w - 2 * $m}]
set core_h [expr {$die_h - 2 * $m}]
puts [format "OUTLINE: cells %.1f um2 (%d), scan twins add %.1f um2 (%d flops), macros %.1f um2, taps about %.1f um2 (%d)" \
  $cell_area $cells $scan_growth $scan_flops $macro_area [expr {$taps_estimate * $tap_area}] [expr {round($taps_estimate)}]]
puts [format "OUTLINE: core target %.1f um2 = %.1f um2 / %.2f" $core_target $need $target_utilization]
puts [format "OUTLINE: die %.2f x %.2f um (%g:1, height on a %.2f um step), core %.2f x %.2f um with %.2f um margins" \
  $die_w $die_h $a $outline_step $core_w $core_h $m]
puts [format "OUTLINE: utilization before taps %.1f%%" [expr {100 * ($cell_area + $scan_growth + $macro_area) / ($core_w * $core_h)}]]
initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_w $die_h] \
  -core_area [list $m $m [expr {$die_w - $m}] [expr {$die_h - $m}]]
source $platform_dir/openRoad/make_tracks.tcl

# MACROS, PINS AND REGIONS
source $::env(FLOW_DIR)/macros.tcl
source $::env(FLOW_DIR)/pins.tcl
source $::env(FLOW_DIR)/regions.tcl

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# POWER GRID
source $::env(FLOW_DIR)/pdn.tcl

# ROUTING LAYERS
set_routing_layers -signal $signal_layers -clock $clock_layers

# UTILIZATION
set taps 0
set taps_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    incr taps
    set taps_area [expr {$taps_area + $tap_area}]
  }
}
set utilization [expr {($cell_area + $scan_growth + $macro_area + $taps_area) / ($core_w * $core_h)}]
puts [format "OUTLINE: %d taps of %.1f um2, utilization with scan twins and taps %.1f%%" $taps $taps_area [expr {100 * $utilization}]]

# OUTPUT
write_def $results/floorplan.def
write_db $results/floorplan.odb
