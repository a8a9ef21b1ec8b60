source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/timing_summary.tcl
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_TOOL_HOOKS)
set_thread_count $threads
set results $::env(FLOW_RESULTS)

# DESIGN AND CONSTRAINTS
read_corner_libraries {SS FF}
read_db $::env(FLOW_INPUT)
read_sdc $::env(FLOW_SDC)
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# CLOCK SINKS
proc sinks_of {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}
proc centre_of {iterms} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

# ROOT POINT
# The core tree roots at the die centre, between the two macro rows.
set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2}]
set band_y0 [$die yMin]
set band_y1 [$die yMax]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMax] <= $centre_y} {
    set band_y0 [expr {max($band_y0, [$box yMax])}]
  } elseif {[$box yMin] >= $centre_y} {
    set band_y1 [expr {min($band_y1, [$box yMin])}]
  }
}
set root_x $centre_x
set root_y [expr {($band_y0 + $band_y1) / 2}]
puts [format "CTS: core root at %.2f %.2f um" [expr {double($root_x) / $dbu}] [expr {double($root_y) / $dbu}]]

# CLOCK GATES BESIDE THE ROOT
# Each unit's clock gate moves next to the root of its own clock's tree, so that
# every gated branch starts at the same point: the die centre for clk_core and
# the centre of the fabric clock's sinks for hclk. The gates stand in a column
# of rows above the root, and legalization settles them.
set gates [dict create]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set clock [[[$inst findITerm CLK] getNet] getName]
    dict lappend gates $clock $inst
  }
}
set row_step [expr {round($row_height * $dbu)}]
dict for {clock insts} $gates {
  if {$clock eq "clk_core"} {
    set x $root_x
    set y $root_y
  } else {
    lassign [centre_of [sinks_of [[$block findBTerm $clock] getNet]]] x y
  }
  set row 0
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $insts] {
    set width [[$inst getMaster] getWidth]
    set column [expr {$row % 2 ? 0 : -$width}]
    $inst setLocation [expr {round($x) + $column}] [expr {round($y) + ($row / 2) * $row_step}]
    $inst setPlacementStatus PLACED
    incr row
  }
  puts "CTS: [llength $insts] clock gates of $clock placed at the root"
}
detailed_placement
foreach inst [concat {*}[dict values $gates]] {
  $inst setPlacementStatus FIRM
}

# SRAM CLOCK PINS OFF THE TREE
# The tree builder would give the macros a tree of their own, clocked well ahead
# of the registers that they talk to. Their clock pins leave the net now and go
# onto the register tree once it stands.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      lappend macro_clocks [list $iterm [$iterm getNet]]
      $iterm disconnect
    }
  }
}
puts "CTS: [llength $macro_clocks] macro clock pins taken off their nets"

# CLOCK TREE
set tree_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set tree_max_skew 50                         ;# ps, against the 80 ps target
set tree_max_slew 50                         ;# ps at SS, against 60 at TT
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L -buf_list $tree_buffers \
  {*}[clock_tree_limits $tree_max_skew $tree_max_slew]

# SRAM CLOCK PINS ON THE REGISTER TREE
# A macro clock pin loads as much as forty flops, so each macro gets a buffer of
# its own beside its pin. The buffer hangs on the branch net, one level above
# the leaves of the macro's own clock, that passes nearest the pin, so that the
# buffer stands in for a leaf buffer and the macro is clocked with the
# registers. The walk follows tree buffers and stops at clock gates, which
# start branches of their own.
proc branch_nets {root} {
  set branches {}
  set work [list $root]
  while {[llength $work] > 0} {
    set net [lindex $work end]
    set work [lreplace $work end end]
    set leaf_buffers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|CKINV)} [[[$iterm getInst] getMaster] getName]]} {
        continue
      }
      set next [[[$iterm getInst] findITerm Y] getNet]
      if {$next eq "NULL"} {
        continue
      }
      lappend work $next
      foreach load [$next getITerms] {
        set master [[$load getInst] getMaster]
        if {[$load isInputSignal] && [$master isSequential] && ![string match ICG* [$master getName]]} {
          incr leaf_buffers
          break
        }
      }
    }
    if {$leaf_buffers > 0} {
      lappend branches $net
    }
  }
  return $branches
}
# A BUFx6f took 50 ps to drive the macro pin at SS, a BUFx12f takes 40.
set macro_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set buffer_offset [expr {round(($macro_halo + 1.0) * $dbu)}]
foreach pair $macro_clocks {
  lassign $pair iterm net
  set macro [$iterm getInst]
  lassign [$iterm getAvgXY] found pin_x pin_y
  if {!$found} {
    error "[$macro getName] clock pin has no shape"
  }
  set best ""
  set best_distance Inf
  foreach branch [branch_nets $net] {
    foreach pin [$branch getITerms] {
      lassign [[$pin getInst] getLocation] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$distance < $best_distance} {
        set best $branch
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    error "no branch net under [$net getName] for [$macro getName]"
  }
  set box [$macro getBBox]
  if {$pin_x < ([$box xMin] + [$box xMax]) / 2} {
    set edge [expr {[$box xMin] - $buffer_offset - [$macro_buffer getWidth]}]
  } else {
    set edge [expr {[$box xMax] + $buffer_offset}]
  }
  set name "clkbuf_macro_[$macro getId]"
  set buffer [odb::dbInst_create $block $macro_buffer $name]
  set buffer_net [odb::dbNet_create $block "clknet_macro_[$macro getId]"]
  $buffer_net setSigType CLOCK
  [$buffer findITerm A] connect $best
  [$buffer findITerm Y] connect $buffer_net
  $iterm connect $buffer_net
  $buffer setLocation $edge [expr {round($pin_y)}]
  $buffer setPlacementStatus PLACED
  puts [format "CTS: [$macro getName] clocked by $name from [$best getName], %.1f um from the pin" [expr {$best_distance / $dbu}]]
}
global_connect

# SPARE FLOPS ON THE REGISTER TREE
# The spare flops wait for the tree with their clock pins tied. Each now hangs
# on the leaf net of its own clock whose buffer stands nearest, so that no
# branch is built for them: 170 more sinks for the tree builder crowded the
# router by a track (record 019).
source $::env(FLOW_DIR)/clock_domain.tcl
set leaves {}
set leaf_seen [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [string match ICG* [$master getName]] || [string match spare_* [$inst getName]]} {
    continue
  }
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [set net [$clock getNet]] eq "NULL" || [dict exists $leaf_seen [$net getName]]} {
    continue
  }
  dict set leaf_seen [$net getName] 1
  if {[clock_port $net] ne $spare_clock} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend leaves [list $net {*}[[$iterm getInst] getLocation]]
    }
  }
}
set spare_flops 0
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]] || ![[$inst getMaster] isSequential]} {
    continue
  }
  lassign [$inst getLocation] x y
  set best ""
  set best_distance inf
  foreach leaf $leaves {
    lassign $leaf net leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  set clock [$inst findITerm CLK]
  set tie [$clock getNet]
  $tie setDoNotTouch 0
  $clock disconnect
  $tie setDoNotTouch 1
  $clock connect $best
  incr spare_flops
}
puts "CTS: $spare_flops spare flops hung on [llength $leaves] $spare_clock leaf nets"
detailed_placement

# CONSTRAINTS ON THE BUILT TREE
# Port delays now count from the mean clock arrival at the registers.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_DIR)/lane_hold.tcl
estimate_parasitics -placement
write_stage_summary $results/before_repair.rpt "CTS before repair"

# TIMING REPAIR
# HB delay cells are freed for hold repair, which then needs fewer cells at the
# SRAM inputs and on the short scan links.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
set hold_margin 20                           ;# ps, at the slow and the fast corner
repair_timing -setup -hold -hold_margin $hold_margin -skip_gate_cloning
detailed_placement
check_placement
estimate_parasitics -placement

# REPORTS
report_clock_skew > $results/skew.rpt
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format full_clock_expanded > $results/worst_paths.rpt
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format full_clock_expanded > $results/worst_hold_paths.rpt
write_stage_summary $results/cts.rpt CTS

# OUTPUT
write_def $results/cts.def
write_db $results/cts.odb
