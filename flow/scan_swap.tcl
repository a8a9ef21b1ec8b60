source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/scan_rules.tcl
set_thread_count $threads
set results $::env(FLOW_RESULTS)

# DESIGN
read_libraries 0
read_db $::env(FLOW_INPUT)
set block [ord::get_db_block]
set db [ord::get_db]

# SWAP
# Each scannable flop is replaced in place by its SDFH twin of the same name: D,
# CLK and QN keep their nets, SE joins scan_en, and SI stays open until the chains
# are stitched by location. The twin has two more pins, so the master cannot be
# swapped on the instance itself.
set scan_en [[$block findBTerm scan_en] getNet]
if {$scan_en eq "NULL"} {
  error "scan_en has no net"
}
set flops {}
set kept [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || ![$master isSequential]} {
    continue
  }
  set twin [scan_twin $inst]
  if {$twin eq ""} {
    dict incr kept [$master getName]
  } else {
    lappend flops $inst $twin
  }
}
set swapped [dict create]
foreach {inst twin} $flops {
  set twin_master [$db findMaster $twin]
  if {$twin_master eq "NULL"} {
    error "no scan twin $twin for [$inst getName]"
  }
  set name [$inst getName]
  set group [$inst getGroup]
  set nets {}
  foreach pin {D CLK QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin_master $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_en
  if {$group ne "NULL"} {
    $group addInst $scan_flop
  }
  dict incr swapped $twin
}
global_connect
foreach {master count} $swapped {
  puts "SCAN: $count flops now $master"
}
foreach {master count} $kept {
  puts "SCAN: $count cells of $master stay out of the chains"
}

# OUTPUT
write_def $results/scan_swap.def
write_db $results/scan_swap.odb
