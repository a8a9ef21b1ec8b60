source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/timing_summary.tcl
source $::env(FLOW_DIR)/corners.tcl
set_thread_count $threads
set results $::env(FLOW_RESULTS)
set eco_layers M2-M3                         ;# the fewest that reach the spares' M1 pins and cross the rows

# DESIGN AND CONSTRAINTS
read_corner_libraries {SS FF}
read_db $::env(FLOW_INPUT)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# PATCH
set gates {}
set drives {}
set file [open $::env(FLOW_PATCH)]
while {[gets $file line] >= 0} {
  set line [string trim [lindex [split $line #] 0]]
  if {$line eq ""} {
    continue
  }
  switch -- [lindex $line 0] {
    gate { lappend gates [lrange $line 1 end] }
    drive { lappend drives [lrange $line 1 end] }
    default { error "patch line not understood: $line" }
  }
}
close $file

# NAMES
# Registers keep their RTL names with a suffix from synthesis, and the DEF
# escapes their brackets.
set register_of [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  dict set register_of [lindex [split $name $] 0] $inst
}
proc register {name} {
  if {![dict exists $::register_of $name]} {
    error "no register $name"
  }
  return [dict get $::register_of $name]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "[$inst getName]/$pin is on no net"
  }
  return $net
}

# An input port reaches its logic through one port buffer.
proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set loads [[$bterm getNet] getITerms]
  set buffer [[lindex $loads 0] getInst]
  if {[llength $loads] != 1 || ![string match BUF* [[$buffer getMaster] getName]]} {
    error "port $name has no port buffer of its own"
  }
  return [pin_net $buffer Y]
}

# Every net is found before anything is rewired, so that d: names the net that
# the register's D pin has in the base.
set gate_net [dict create]
set tapped [dict create]
proc signal {name} {
  if {[dict exists $::gate_net $name]} {
    return [dict get $::gate_net $name]
  }
  if {![dict exists $::tapped $name]} {
    switch -glob -- $name {
      port:* { set net [port_net [string range $name 5 end]] }
      qn:* { set net [pin_net [register [string range $name 3 end]] QN] }
      d:* { set net [pin_net [register [string range $name 2 end]] D] }
      default { error "unknown signal $name" }
    }
    dict set ::tapped $name $net
  }
  return [dict get $::tapped $name]
}
foreach gate $gates {
  foreach input [lrange $gate 2 end] {
    if {[lsearch -exact [lmap g $gates {lindex $g 0}] $input] < 0} {
      signal $input
    }
  }
}

# SPARES
# A free spare drives nothing. A cluster's last free spare of a kind is never
# taken, so that every cluster keeps each kind for a later change.
set free [dict create]
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]] || [string match *_source [$inst getName]]} {
    continue
  }
  set used 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set used 1
    }
  }
  if {!$used} {
    set cluster [join [lrange [split [$inst getName] _] 0 1] _]
    dict lappend free [[$inst getMaster] getName],$cluster $inst
  }
}

proc take_spare {master x y} {
  set best ""
  set best_distance inf
  dict for {key insts} $::free {
    lassign [split $key ,] key_master cluster
    if {$key_master ne $master || [llength $insts] < 2} {
      continue
    }
    lassign [[lindex $insts 0] getLocation] spare_x spare_y
    set distance [expr {hypot($spare_x - $x, $spare_y - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $key
    }
  }
  if {$best eq ""} {
    error "no spare $master left"
  }
  set insts [dict get $::free $best]
  dict set ::free $best [lrange $insts 1 end]
  return [lindex $insts 0]
}

# PLACES
# Gates are given spares from the registers back towards the ports. Each goes
# to the free spare nearest the middle of the pins that it drives and of the
# drivers of the nets that it taps, so that no patch net runs far.
proc driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getLocation]
    }
  }
  error "net [$net getName] has no driver"
}
set spare_of [dict create]
foreach gate [lreverse $gates] {
  set inputs [lassign $gate name kind]
  set points {}
  foreach drive $drives {
    if {[lindex $drive 1] eq $name} {
      lappend points [[register [lindex $drive 0]] getLocation]
    }
  }
  foreach other $gates {
    if {[lsearch -exact [lrange $other 2 end] $name] >= 0} {
      lappend points [[dict get $spare_of [lindex $other 0]] getLocation]
    }
  }
  foreach input $inputs {
    if {[dict exists $tapped $input]} {
      lappend points [driver_location [dict get $tapped $input]]
    }
  }
  if {[llength $points] == 0} {
    error "$name drives nothing and taps nothing"
  }
  set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / double([llength $points])}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double([llength $points])}]
  dict set spare_of $name [take_spare [dict get $spare_kinds $kind] $x $y]
}

# REWIRING
# The router takes the edits from here on. A net that loses a pin (a tie net,
# the old D net of a register) loses its wires, since they end on a pin of
# another net now. A net that only gains a pin keeps its wires, and the router
# goes on from them.
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer share} $route_adjustment {
  set_global_routing_layer_adjustment $layer $share
}
global_route -start_incremental
set touched [dict create]
set stripped [dict create]
set taps {}
set mapped {}
foreach gate $gates {
  set inputs [lassign $gate name kind]
  set inst [dict get $spare_of $name]
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getSigType] ni {POWER GROUND}} {
      lappend pins $iterm
    } elseif {[$iterm isOutputSignal]} {
      set output $iterm
    }
  }
  if {[llength $pins] != [llength $inputs]} {
    error "$name: $kind has [llength $pins] inputs, the patch gives [llength $inputs]"
  }
  # Spares and their tie nets are held from repair, and are let go for the
  # rewiring alone.
  $inst setDoNotTouch 0
  foreach iterm $pins input $inputs {
    set tie [$iterm getNet]
    dict set touched [$tie getName] $tie
    dict set stripped [$tie getName] $tie
    $tie setDoNotTouch 0
    $iterm disconnect
    $tie setDoNotTouch 1
    if {[dict exists $tapped $input]} {
      lappend taps $iterm [dict get $tapped $input]
    } else {
      $iterm connect [signal $input]
    }
  }
  set net [odb::dbNet_create $block "eco_$name"]
  $output connect $net
  $inst setDoNotTouch 1
  dict set gate_net $name $net
  dict set touched [$net getName] $net
  lappend mapped [list $name $kind [$inst getName]]
  puts "METAL ECO: $name ($kind) on [$inst getName]"
}
foreach drive $drives {
  lassign $drive name gate
  set iterm [[register $name] findITerm D]
  dict set touched [[$iterm getNet] getName] [$iterm getNet]
  dict set stripped [[$iterm getNet] getName] [$iterm getNet]
  $iterm disconnect
  $iterm connect [dict get $gate_net $gate]
  puts "METAL ECO: $name D from $gate"
}

# ROUTING OF THE TOUCHED NETS
# The new and the stripped nets keep to the lower layers. The router's own
# layer range stays the base's, because a lower top layer would route again
# every net with wire above it.
dict for {name net} $stripped {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set_net_routing -layers $eco_layers [get_nets [dict keys $touched]]
global_route -end_incremental -congestion_report_file $results/congestion.rpt

# TAPS
# A tapped net gains its spare pin only now, so that the global router leaves
# its wires and guides as they are, and the detailed router adds the branch.
# Stripped and confined to the lower layers instead, four tapped nets lost
# wires on M4 to M7 and five neighbours moved (record 019).
foreach {iterm net} $taps {
  set inst [$iterm getInst]
  $inst setDoNotTouch 0
  $iterm connect $net
  $inst setDoNotTouch 1
  dict set touched [$net getName] $net
}
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $results/drc.rpt -verbose 1
set drc_count [llength [regexp -all -inline -line {^\s*violation type:} [read [set file [open $results/drc.rpt]]]]]
close $file
puts "METAL ECO: [llength $mapped] gates on spares, [dict size $touched] nets touched, [dict size $stripped] of them stripped, $drc_count violations"
check_antennas -report_file $results/antenna.rpt

# OUTPUT
write_def $results/metal_eco.def
write_db $results/metal_eco.odb
set file [open $results/spares_used.txt w]
foreach row $mapped {
  puts $file [join $row " "]
}
close $file

# TIMING ON EXTRACTED WIRES
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results/metal_eco.spef
read_spef $results/metal_eco.spef
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format full_clock_expanded > $results/worst_paths.rpt
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format full_clock_expanded > $results/worst_hold_paths.rpt
report_checks -path_delay max -through [get_nets eco_*] -format full_clock_expanded > $results/eco_setup.rpt
report_checks -path_delay min -through [get_nets eco_*] -format full_clock_expanded > $results/eco_hold.rpt
write_stage_summary $results/metal_eco.rpt "metal-only ECO"

# ELECTRICAL RULES ON THE PATCH
# A spare drives a longer net than synthesis would give it, so slew and load
# are checked on every spare pin at both corners.
report_check_types -max_slew -max_capacitance -violators > $results/electrical.rpt
set file [open $results/electrical.rpt]
set spare_violations [llength [regexp -all -inline -line {^\s*spare_\S+} [read $file]]]
close $file
set file [open $results/metal_eco.rpt a]
puts $file "metal-only ECO: [llength $mapped] gates on spares, [dict size $touched] nets touched, [dict size $stripped] of them stripped, $drc_count violations"
puts $file "metal-only ECO: $spare_violations slew or load violations on spare pins"
close $file
puts "METAL ECO: $spare_violations slew or load violations on spare pins"
if {$drc_count > 0 || $spare_violations > 0} {
  error "the ECO leaves $drc_count router violations and $spare_violations slew or load violations on spare pins"
}
