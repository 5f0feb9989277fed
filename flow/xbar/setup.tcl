set flow_dir [file dirname [file dirname [file normalize [info script]]]]
foreach file {kit corners plane pins macros scan clock reports} {
  source $flow_dir/common/$file.tcl
}
source $::env(PNR_HOOKS)

set design xbar
set build_dir $::env(BUILD_DIR)
set sdc_file $::env(SDC_FILE)
set ::env(SIGNOFF_MODE) func

# PARTITION VIEWS
# The routed partitions' abstracts and timing views, one Liberty a corner.
set partitions {xbar_slice slice xbar_ingress ingress}
proc read_partitions {{corners {}}} {
  global partitions build_dir
  foreach {module level} $partitions {
    set view_dir [file join [file dirname $build_dir] $level views]
    read_lef [file join $view_dir $module.lef]
    if {[llength $corners] == 0} {
      read_liberty [file join $view_dir ${module}_slow.lib]
    }
    foreach corner $corners {
      read_liberty -corner $corner [file join $view_dir ${module}_$corner.lib]
    }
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

# CLOCK TREE
# The partitions are sinks of the tree, balanced by the latency that their views give.
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_sink_slew 60
set clock_skew 0
set hold_margin 10
# Sign-off, one corner a session, picks other reference pins for the port budgets than the
# flow does with both corners loaded, and read hold at ingress ports up to 27 ps worse.
set routed_hold_margin 30
set hold_buffer_percent 50
set macro_clock_advance {}
set macro_clock_buffer BUFx4_ASAP7_75t_L
set macro_clock_inverter INVx2_ASAP7_75t_L

# ROUTING
# The top does not route clean yet: the south margin under the ingress partition and the west
# margin overflow at global routing even without a reserve. Global routing goes on with its
# overflow and detailed routing stops after ten minutes, so that timing and the GDS can be
# judged. Sign-off's routing check fails it until the floorplan changes.
set route_adjustments {M2 0.05 M3 0 M4 0 M5 0 M6 0 M7 0}
set route_bottom_layer M2
set route_congestion_option -allow_congestion
set route_time_limit 600
set route_top_layer M7
