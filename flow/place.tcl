source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/libraries.tcl
set_thread_count $threads
set results $::env(FLOW_RESULTS)

# DESIGN AND CONSTRAINTS
read_libraries 0
read_db $::env(FLOW_INPUT)
read_sdc $::env(FLOW_SDC)
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# GLOBAL PLACEMENT
# scan_en is left alone here: its tree is built when the chains are stitched.
set_dont_touch [get_nets scan_en]
# The fetch unit's activation muxes (OA332 and AO332 cells, eight inputs each)
# packed one M4 gcell edge past the router's adjusted capacity, so the AO33x
# and OA33x cells get one site of padding on each side.
set padded {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(AO|OA)33} [$master getName]]} {
      lappend padded [$master getName]
    }
  }
}
set_placement_padding -masters $padded -left 1 -right 1
global_placement -timing_driven {*}$place_options -density $place_density

# GUIDES OFF
# The unit regions have guided the placer. The placer and the legalizer treat
# every region as a fence, which keeps the logic that units share outside all
# of them and would push every later clock or repair buffer out of the regions,
# so the unit regions go now. An incremental placement from the guided places
# then shortens the nets between units, and each unit keeps its place. The
# south band, the capture columns, the lane front ends and the core reset stay
# fenced through it, and go with the channel density limits after it.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  if {[lsearch -glob $guide_regions [$group getName]] >= 0} {
    odb::dbGroup_destroy $group
  }
}
foreach region [$block getRegions] {
  if {[lsearch -glob $guide_regions [$region getName]] >= 0} {
    odb::dbRegion_destroy $region
  }
}
global_placement -incremental -timing_driven {*}$place_options -density $place_density
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
}

# OUTPUT
write_def $results/place.def
write_db $results/place.odb
