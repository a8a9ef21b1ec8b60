source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/libraries.tcl
set_thread_count $threads
set results $::env(FLOW_RESULTS)

# DESIGN
read_libraries 0
read_db $::env(FLOW_INPUT)
read_sdc $::env(FLOW_SDC)
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

source $::env(FLOW_DIR)/clock_domain.tcl

# SERPENTINE ORDER
# Bins of scan_bin_size are walked row by row, west to east and back, so that
# flops next in a chain are close.
proc serpentine_key {inst} {
  lassign [$inst getLocation] x y
  set x [expr {double($x) / $::dbu}]
  set y [expr {double($y) / $::dbu}]
  set row [expr {int($y / $::scan_bin_size)}]
  set along [expr {$row % 2 ? -$x : $x}]
  return [list $row $along $y]
}
proc by_serpentine {insts} {
  set keyed {}
  foreach inst $insts {
    lappend keyed [list {*}[serpentine_key $inst] $inst]
  }
  set keyed [lsort -real -index 2 $keyed]
  set keyed [lsort -real -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  return [lmap item $keyed {lindex $item 3}]
}

# SCAN FLOPS BY DOMAIN
set flops [dict create]
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    set clock [[$inst findITerm CLK] getNet]
    if {$clock eq "NULL"} {
      error "scan flop [$inst getName] has no clock"
    }
    dict lappend flops [clock_port $clock] $inst
  }
}
foreach {domain insts} $flops {
  puts "SCAN: [llength $insts] flops in the $domain domain"
}

# CHAINS
# Chains 0 to 12 are cut from the core domain's serpentine in equal parts, then
# one chain each for hclk and the two lane clocks.
set chain_domains [list]
for {set chain 0} {$chain < $scan_core_chains} {incr chain} {
  lappend chain_domains clk_core
}
lappend chain_domains hclk fbrx_clk0 fbrx_clk1
set chains {}
foreach domain [lsort -unique $chain_domains] {
  if {![dict exists $flops $domain]} {
    error "no scan flops in the $domain domain"
  }
}
foreach domain [dict keys $flops] {
  if {$domain ni $chain_domains} {
    error "scan flops in the $domain domain have no chain"
  }
}
set core_order [by_serpentine [dict get $flops clk_core]]
set core_length [expr {int(ceil(double([llength $core_order]) / $scan_core_chains))}]
for {set chain 0} {$chain < $scan_core_chains} {incr chain} {
  lappend chains [lrange $core_order [expr {$chain * $core_length}] [expr {($chain + 1) * $core_length - 1}]]
}
foreach domain {hclk fbrx_clk0 fbrx_clk1} {
  lappend chains [by_serpentine [dict get $flops $domain]]
}

# A chain over the length limit is stitched all the same and reported here; the
# floorplan check then fails on it, so the placed design can still be timed.
foreach chain_flops $chains domain $chain_domains {
  if {[llength $chain_flops] > $scan_max_length} {
    puts "SCAN: a $domain chain of [llength $chain_flops] flops is longer than $scan_max_length"
  }
  if {[llength $chain_flops] == 0} {
    error "an empty $domain chain"
  }
}

# STITCH
# The RTL holds every scan output low through a tie; the tie is taken off and the
# port's own driver, or the port itself, takes the chain's end. The end passes an
# AND gate with scan_en, so that the port stays low in functional mode as the RTL
# has it, and never shows a flop that no reset reaches.
proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $bterm connect $net
  }
  return $net
}
proc drive_port {name net} {
  set bterm [$::block findBTerm $name]
  set old [$bterm getNet]
  set driver ""
  foreach iterm [$old getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver ne "" && [llength [$old getITerms]] == 1 && [regexp {^BUF} [[$driver getMaster] getName]]} {
    set input [$driver findITerm A]
    set tie [$input getNet]
    $input disconnect
    $input connect $net
    if {[llength [$tie getITerms]] == 1 && [llength [$tie getBTerms]] == 0} {
      odb::dbInst_destroy [[lindex [$tie getITerms] 0] getInst]
      odb::dbNet_destroy $tie
    }
    return
  }
  $bterm disconnect
  $bterm connect $net
  if {$driver ne "" && [llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0} {
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $old
  }
}
set scan_en [port_net scan_en]
$scan_en setDoNotTouch 0
set table {}
set chain 0
foreach chain_flops $chains domain $chain_domains {
  set previous [port_net "scan_in\[$chain\]"]
  foreach flop $chain_flops {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_q_[$flop getId]"]
      [$flop findITerm QN] connect $previous
    }
  }
  set gate [odb::dbInst_create $block [$db findMaster $scan_out_gate] "scan_out_gate_$chain"]
  set gated [odb::dbNet_create $block "scan_out_gated_$chain"]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $scan_en
  [$gate findITerm Y] connect $gated
  set pin_box [[$block findBTerm "scan_out\[$chain\]"] getBBox]
  $gate setLocation [$pin_box xMin] [expr {[$pin_box yMin] - round(2 * $row_height * $dbu)}]
  $gate setPlacementStatus PLACED
  drive_port "scan_out\[$chain\]" $gated
  lappend table [list $chain $domain [llength $chain_flops] [[lindex $chain_flops 0] getName] [[lindex $chain_flops end] getName]]
  incr chain
}

# SCAN ENABLE TREE
# scan_en is under case analysis in the functional constraints, so it is
# buffered here: loads in serpentine order share a buffer in groups of
# scan_en_fanout, and the buffers above them in groups of scan_en_branch_fanout,
# level by level, up to one root buffer at the port. The upper levels span most
# of the die, so they take few loads on a strong buffer.
set loads {}
foreach iterm [$scan_en getITerms] {
  if {[regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} {
    error "scan_en was buffered before the chains were stitched ([[$iterm getInst] getName])"
  }
  lappend loads $iterm
}
set leaf [$db findMaster $scan_en_buffer]
set branch [$db findMaster $scan_en_branch_buffer]
set level 0
set buffers 0
while {[llength $loads] > 1} {
  set by_inst [dict create]
  foreach iterm $loads {
    dict set by_inst [$iterm getInst] $iterm
  }
  set ordered [by_serpentine [dict keys $by_inst]]
  set fanout [expr {$level == 0 ? $scan_en_fanout : $scan_en_branch_fanout}]
  set groups [expr {int(ceil(double([llength $ordered]) / $fanout))}]
  set master [expr {$level == 0 ? $leaf : $branch}]
  set next {}
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $ordered [expr {$group * $fanout}] [expr {($group + 1) * $fanout - 1}]]
    set net [odb::dbNet_create $block "scan_en_${level}_$group"]
    set buffer [odb::dbInst_create $block $master "scan_en_buffer_${level}_$group"]
    set sum_x 0
    set sum_y 0
    foreach inst $members {
      set iterm [dict get $by_inst $inst]
      $iterm disconnect
      $iterm connect $net
      lassign [$inst getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    [$buffer findITerm Y] connect $net
    [$buffer findITerm A] connect $scan_en
    $buffer setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
    $buffer setPlacementStatus PLACED
    lappend next [$buffer findITerm A]
    incr buffers
  }
  set loads $next
  incr level
}
global_connect
puts "SCAN: scan_en drives $buffers buffers on $level levels"

# PORT BUFFERS
# Every port that meets logic gets a buffer of its own beside its pin, so that
# the outside sees one known load or driver. Clock ports get theirs from the
# tree builder. The lane inputs' buffers are alike, so their capture arrivals
# stay together. Setup repair removed ten of them on the AHB address decode, so
# they are held against removal and resizing.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
proc buffered {iterm} {
  return [regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]
}
set port_master [$db findMaster $port_buffer_cell]
set core [$block getCoreArea]
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND} || [$bterm getName] in $clock_ports} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] == 0} {
    continue
  }
  if {[$bterm getIoType] eq "INPUT"} {
    if {[llength [lsearch -all -inline -not [lmap iterm $iterms {buffered $iterm}] 1]] == 0} {
      continue
    }
  } elseif {[llength $iterms] == 1 && [buffered [lindex $iterms 0]]} {
    continue
  }
  set buffer [odb::dbInst_create $block $port_master "port_buffer_$port_buffers"]
  set inner [odb::dbNet_create $block "port_net_$port_buffers"]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $inner
  }
  if {[$bterm getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  } else {
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $net
  }
  set pin [$bterm getBBox]
  set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - [$port_master getWidth])}]
  set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - [$port_master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  incr port_buffers
}
global_connect
puts "PORTS: $port_buffers ports buffered"

# DESIGN RULES AND LEGALIZATION
# The placer's own repair left high-fanout nets, the new scan nets and the
# tree's buffers for this pass.
estimate_parasitics -placement
repair_design
detailed_placement
check_placement

# CHAIN TABLE
set file [open $results/scan_chains.rst w]
puts $file "Scan chains"
puts $file "==========="
puts $file ""
puts $file "Generated by flow/scan_stitch.tcl from the placed design and copied here by"
puts $file "make scan-table. Chain k runs from scan_in\[k\] to scan_out\[k\] and inverts,"
puts $file "since the scan flops have only QN."
puts $file ""
puts $file ".. list-table::"
puts $file "   :header-rows: 1"
puts $file ""
puts $file "   * - chain"
puts $file "     - clock"
puts $file "     - flops"
puts $file "     - first flop"
puts $file "     - last flop"
foreach row $table {
  lassign $row chain domain length first last
  puts $file "   * - $chain"
  puts $file "     - ``$domain``"
  puts $file "     - $length"
  puts $file "     - ``[string map {\\ {}} $first]``"
  puts $file "     - ``[string map {\\ {}} $last]``"
}
close $file
foreach row $table {
  puts "SCAN: chain [lindex $row 0], [lindex $row 1], [lindex $row 2] flops"
}

# OUTPUT
# The netlist leaves out the taps, which have no function.
write_verilog -remove_cells [list $tap_master] $results/mce.stitched.v
write_def $results/scan_stitch.def
write_db $results/scan_stitch.odb
