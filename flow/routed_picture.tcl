# Writes the full-size routed picture that make layout-pictures averages down
# into doc/layout-routed-large.png.
source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/libraries.tcl
foreach file $lef_files {
  read_lef $file
}
read_def $::env(PICTURE_DEF)

# VIEW
# The supply mesh would cover the cells, and M8 and M9 carry nothing else.
# Fill cells are hidden so that the placed logic stands out from the gaps.
set options {}
foreach option {Nets/Power Nets/Ground Layers/M8 Layers/M9 Layers/V7 Layers/V8 {Instances/Physical/Fill cell}} {
  lappend options -display_option [list $option false]
}
save_image -width $::env(PICTURE_WIDTH) {*}$options $::env(PICTURE_IMAGE)
