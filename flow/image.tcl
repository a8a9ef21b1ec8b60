source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/libraries.tcl
foreach file $lef_files {
  read_lef $file
}
read_def $::env(FLOW_IMAGE_DEF)

# VIEW
# Power wiring and routing layers above M4 would hide the cells. A caller that
# wants the routing drawn names its own list of hidden display options.
set hidden {Nets/Power Nets/Ground Layers/M5 Layers/M6 Layers/M7 Layers/M8 Layers/M9
            Layers/V4 Layers/V5 Layers/V6 Layers/V7 Layers/V8}
if {[info exists ::env(FLOW_IMAGE_HIDDEN)]} {
  set hidden $::env(FLOW_IMAGE_HIDDEN)
}
set options {}
foreach option $hidden {
  lappend options -display_option [list $option false]
}
save_image -width $::env(FLOW_IMAGE_WIDTH) {*}$options $::env(FLOW_IMAGE)
