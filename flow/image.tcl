source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/libraries.tcl
foreach file $lef_files {
  read_lef $file
}
read_def $::env(FLOW_IMAGE_DEF)

# VIEW
# Power wiring and routing layers above M4 would hide the cells.
set options {}
foreach option {Nets/Power Nets/Ground Layers/M5 Layers/M6 Layers/M7 Layers/M8 Layers/M9
                Layers/V4 Layers/V5 Layers/V6 Layers/V7 Layers/V8} {
  lappend options -display_option [list $option false]
}
save_image -width $::env(FLOW_IMAGE_WIDTH) {*}$options $::env(FLOW_IMAGE)
