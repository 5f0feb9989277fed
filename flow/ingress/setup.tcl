set flow_dir [file dirname [file dirname [file normalize [info script]]]]
foreach file {kit corners plane pins macros scan clock reports} {
  source $flow_dir/common/$file.tcl
}
source $::env(PNR_HOOKS)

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

# CLOCK TREE
# The tree is LVT, with a stronger root, and aims below the 60 ps clock-pin slew at typical.
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_sink_slew 60
set clock_skew 0
# Hold is met without margin before routing. A margin of 10 ps there bought about 1,500 buffers
# that routing did not need.
set hold_margin 0
# The routed hold repair runs with the fast corner alone, as sign-off times hold. Near the limit
# its slack was at most 4.2 ps above sign-off's at any endpoint.
set routed_hold_margin 8
# Input ports count from the mean clock arrival without credit for the shared tree, so every
# input register needs about 60 ps of hold delay at the slow corner. That takes more buffers
# than the repair's default cap of a fifth of the cells.
set hold_buffer_percent 50
# Hold repair may also take the kit's delay cells, which the platform bars with the rest of its
# *xp* cells. They reached the same hold with about 40% fewer cells than buffers alone.
set hold_delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set macro_clock_advance {}
set macro_clock_buffer BUFx4_ASAP7_75t_L
set macro_clock_inverter INVx2_ASAP7_75t_L

# ROUTING
set route_adjustments {M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.25}
set route_bottom_layer M2
set route_congestion_option {}
# A route that does not close stops after this many seconds, with its violations in the report.
set route_time_limit 1500
set route_top_layer M6
