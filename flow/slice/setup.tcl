set flow_dir [file dirname [file dirname [file normalize [info script]]]]
foreach file {kit plane pins macros scan reports} {
  source $flow_dir/common/$file.tcl
}

set design xbar_slice
set build_dir $::env(BUILD_DIR)
set sdc_file $::env(SDC_FILE)
set ::env(SIGNOFF_MODE) func

# OUTLINE
set die_width $slice_width
set die_height $slice_height
set strip_low [expr {$row_margin + $bank_height}]
set strip_high [expr {$die_height - $row_margin - $bank_height}]
set macro_halo 1.0

# The read data of a whole bank row converges on its read mux in the middle of the strip, so
# the timestamp macros sit towards the outer ends of their columns, where less of it crosses.
# The outermost two leave room for the logic behind the west and east pins.
set stamp_inset {6.0 2.0 2.0 6.0}

# ROUTING
set signal_layers M2-M6
set clock_layers M4-M6
set pin_layer_vertical M5
set pin_layer_horizontal M4

# PLACEMENT
set tap_distance 25
set place_density 0.60
# Cell density in the pin channels is held down during global placement, so the channels keep
# their tracks for the bank pins.
set channel_density 25
