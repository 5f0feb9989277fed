set flow_dir [file dirname [file dirname [file normalize [info script]]]]
foreach file {kit plane pins macros scan reports} {
  source $flow_dir/common/$file.tcl
}

set design xbar
set build_dir $::env(BUILD_DIR)
set sdc_file $::env(SDC_FILE)
set ::env(SIGNOFF_MODE) func

# PARTITION VIEWS
set partitions {xbar_slice slice xbar_ingress ingress}
proc read_partitions {} {
  global partitions build_dir
  foreach {module level} $partitions {
    read_lef [file join [file dirname $build_dir] $level $module.lef]
    read_liberty [file join [file dirname $build_dir] $level ${module}_SS.lib]
  }
}

# OUTLINE
set die_width $plane_width
set die_height $plane_height

# ROUTING
# Every third M7 track is left to the chip's own routes over the plane.
set signal_layers M2-M7
set clock_layers M4-M7
set pin_layer_vertical M5
set pin_layer_horizontal M4
set chip_track_layer M7
set chip_track_period 3
# Top nets cross the partitions on M7 alone, so they are estimated on M7.
set signal_wire_layer M7

# PLACEMENT
set tap_distance 25
set place_density 0.60
