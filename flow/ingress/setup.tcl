set flow_dir [file dirname [file dirname [file normalize [info script]]]]
foreach file {kit plane pins macros scan reports} {
  source $flow_dir/common/$file.tcl
}

set design xbar_ingress
set build_dir $::env(BUILD_DIR)
set sdc_file $::env(SDC_FILE)
set ::env(SIGNOFF_MODE) func

# OUTLINE
set die_width $ingress_width
set die_height $ingress_height

# ROUTING
set signal_layers M2-M6
set clock_layers M4-M6
set pin_layer_vertical M5
set pin_layer_horizontal M4

# PLACEMENT
set tap_distance 25
set place_density 0.62
