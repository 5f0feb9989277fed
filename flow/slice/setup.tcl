set flow_dir [file dirname [file dirname [file normalize [info script]]]]
foreach file {kit corners plane pins macros scan clock reports} {
  source $flow_dir/common/$file.tcl
}
source $::env(PNR_HOOKS)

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

# CLOCK TREE
# The tree is LVT, with a stronger root, and aims below the 60 ps clock-pin slew at typical.
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_sink_slew 60
# The tree builder may spend skew on setup. Bounded at 15 ps, the tree came out balanced to
# 6.7 ps, but the routed slice took about as many hold cells (5,734 against 5,809), lost 20 ps
# of setup and left port registers 53 ps from the mean arrival at sign-off (runs/16).
set clock_skew 0
# Hold is repaired once, after routing, at a small margin with the fast corner alone as sign-off
# times it. A routed margin of 30 ps with both corners loaded took 17,508 hold buffers on this
# slice. Repaired also before routing, on estimates with both corners loaded, hold took 6,084
# cells, and on the routed slice at sign-off 4,561 of them sat on paths with over 30 ps of hold
# slack at the fast corner, among them four on each egress credit input (runs/21).
set hold_margin 0
set hold_repair_before_route 0
set routed_hold_margin 8
# Hold repair may also take the kit's delay cells, which the platform bars with the rest of its
# *xp* cells.
set hold_delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# Bank and timestamp read clocks are fed four levels above the register leaves, about 70 ps
# ahead of the registers at the fast corner, which covers the banks' 50 ps input hold without
# hold buffers. The timestamp write clock stays at the leaves: it captures on the falling edge,
# half a cycle after launch, so hold is far away and setup has only that half cycle.
set macro_clock_advance {clk 3 rclk 3 wclk 0}
set macro_clock_buffer BUFx4_ASAP7_75t_L
set macro_clock_inverter INVx2_ASAP7_75t_L

# ROUTING RESERVE
# The read data of both bank rows crosses the logic strip to the read muxes in its middle. At
# the stock 25% reserve on every layer, global routing of the placed slice left 5,562 tracks
# over, most of them on M6; at 15% on M2 and 10% above it left 47, which detailed routing clears.
set route_adjustments {M2 0.15 M3 0.10 M4 0.10 M5 0.10 M6 0.10}
set route_bottom_layer M2
set route_top_layer M6
set route_congestion_option -allow_congestion
set route_time_limit 2400
