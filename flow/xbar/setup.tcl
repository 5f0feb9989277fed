set flow_dir [file dirname [file dirname [file normalize [info script]]]]
foreach file {kit corners plane pins macros scan clock reports} {
  source $flow_dir/common/$file.tcl
}
source $::env(PNR_HOOKS)
source $flow_dir/xbar/clock_feeds.tcl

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

# Where the mean of a partition's registers lies between the earliest and the latest clock-tree
# path of its views, measured on the routed partitions at both corners by
# scripts/partition_clock_share.tcl (runs/16). Measure again when a partition's tree changes.
set partition_clock_share {
  xbar_slice {core_clk 0.53 ring_clk 0.56}
  xbar_ingress {core_clk 0.52 ring_clk 0.32}
}

# Mean latency of a partition's registers behind its clock pin, from its view at one corner.
proc partition_clock_latency {module clock corner slew} {
  global partitions build_dir partition_clock_share
  set lib [file join [file dirname $build_dir] [dict get $partitions $module] views ${module}_$corner.lib]
  lassign [view_clock_paths $lib $clock $slew] earliest latest
  return [expr {$earliest + [dict get $partition_clock_share $module $clock] * ($latest - $earliest)}]
}

# Targets of a partition clock feed by corner: the mean arrival at the top's registers less the
# partition's own latency.
proc partition_feed_targets {feed} {
  set iterm [dict get $feed pin]
  set clock [dict get $feed clock]
  set pin [get_pins "[[$iterm getInst] getName]/$clock"]
  set slew [get_property $pin slew_max]
  set module [[[$iterm getInst] getMaster] getName]
  set targets {}
  dict for {corner mean} [register_mean_arrivals $clock] {
    dict set targets $corner [expr {$mean - [partition_clock_latency $module $clock $corner $slew]}]
  }
  return $targets
}

# OUTLINE
set die_width $plane_width
set die_height $plane_height
# Rows for slice 3's ring-out buffers, within the margin that stays east of the slices when the
# narrowed revision cuts the east strip.
set ring_column_width 2.7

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
# The west margin beside the partitions carries about 300 nets north to south between the west
# pins and the partitions' west edges, and the router ran some of them up to 150 um on M3 and M5
# at 33 and 20 ohm/um: scan_in[0] missed setup by 77 ps at sign-off (runs/16). Those of them
# on paths within a margin of setup keep to M6 and M7. All 637 nets near the margin on M6 and M7
# left 11,769 router violations there (runs/17).
set west_edge_layers M6-M7
set west_edge_reach 2.0
set west_edge_span 60.0
set west_edge_slack 100.0

# Nets with every pin within the reach of the west margin, pins further apart north to south than
# the span, and a driver within the slack of missing setup.
proc critical_west_edge_nets {} {
  global plane_margin_x west_edge_reach west_edge_span west_edge_slack
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {round(($plane_margin_x + $west_edge_reach) * $dbu)}]
  set span [expr {round($west_edge_span * $dbu)}]
  set names {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [regexp {_feed_|_tree_delay_} [$net getName]]} {
      continue
    }
    set xs {}
    set ys {}
    set driver {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if {$found} {
        lappend xs $x
        lappend ys $y
      }
      if {[$iterm isOutputSignal]} {
        set driver [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      }
    }
    foreach bterm [$net getBTerms] {
      lassign [$bterm getFirstPinLocation] found x y
      if {$found} {
        lappend xs $x
        lappend ys $y
      }
      if {[$bterm getIoType] eq "INPUT"} {
        set driver [get_ports -quiet [$bterm getName]]
      }
    }
    if {[llength $xs] < 2 || [llength $driver] == 0} {
      continue
    }
    if {[tcl::mathfunc::max {*}$xs] >= $reach || [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] <= $span} {
      continue
    }
    set slack [get_property $driver slack_max]
    if {$slack ne "" && $slack < $west_edge_slack} {
      lappend names [$net getName]
    }
  }
  return $names
}

# PLACEMENT
set tap_distance 25
set place_density 0.60

# REPAIR
# Cell area costs the top little (10% of the core holds cells), and the router's repair priced it
# as in a full block: at global route it stopped at -93.7 ps, with 11,935 um2 free, taking the
# target for out of reach (runs/17). It may now spend area on the paths that cross the slices.
set repair_area_per_period 20

# CLOCK TREE
# The tree reaches the top's registers alone. The partitions' clock pins are fed apart from it.
# The partitions' own trees are LVT and their latency is about 1.67 times as long at the slow
# corner as at the fast one. With an SLVT tree here (1.54 times) the feeds that aligned each
# partition's registers with the top's at the slow corner left them 13 to 30 ps early at the fast
# corner, which the top paid for in hold cells. The tree and its delay buffers are LVT too.
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_sink_slew 60
set clock_skew 0
# Hold is repaired once, after routing, at a small margin in a session of the fast corner alone, as
# sign-off times it. A routed margin of 30 ps with both corners loaded took 11,126 hold buffers
# (runs/12). Repaired also before routing, on estimates with both corners loaded and before the
# partition feeds were trimmed on extracted wires, hold took 9,599 cells, and at sign-off 7,813 of
# them sat on paths with over 60 ps of hold slack at the fast corner (runs/21).
set hold_margin 0
set hold_repair_before_route 0
set routed_hold_margin 8
set hold_buffer_percent 50
set macro_clock_advance {}
set macro_clock_buffer BUFx4_ASAP7_75t_L
set macro_clock_inverter INVx2_ASAP7_75t_L
# Each partition clock pin has a feed of its own from the clock port, with a repeater in every
# channel on the way, shared among the feeds that pass, and delay buffers before its last
# buffer to trim it. The feeds' long wires keep to the two top layers, whose resistance is the
# lowest, so that their delay moves less between estimate and route.
set partition_clocks {core_clk ring_clk}
set feed_root_buffer BUFx16f_ASAP7_75t_L
set feed_repeater BUFx12_ASAP7_75t_L
set feed_last_buffers {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set feed_delay_buffer BUFx2_ASAP7_75t_R
set tree_delay_buffer BUFx2_ASAP7_75t_L
set feed_most_delays 24
set feed_layers M6-M7

# ROUTED ECO
# The top's slew misses lie on wires across a partition, which a BUFx4f at their middle still
# drove with 300 to 380 ps of slew. The nets that the ECO splits keep to M6 and M7: left free,
# the router ran the last of them 150 um on M3 along the west margin, at 350 ps (runs/16).
set eco_buffer BUFx12f_ASAP7_75t_L
set eco_net_layers M6-M7

# PARTITION OUTPUTS
# A buffer on the row beside every partition output, since the views are timed for 5 fF there.
# The buffers are held in place and kept from repair, so they are the strong kind: a BUFx8 drove
# 36.7 fF of the wire from slice 0's row_part_occ[98] towards its row adder (runs/21).
set partition_output_buffer BUFx12f_ASAP7_75t_L
set partition_output_reach 2.0

# ROUTING
# Global routing goes on with whatever overflow it leaves, a few gcells since the margins have
# rows. Detailed routing of the whole top does not converge: from its sixth iteration on it swings
# between about 270 and 360 shorts on M7 (runs/20). It used to stop on a wall-clock limit of ten
# minutes, which a loaded machine reached some iterations sooner, so that one commit gave two
# layouts (hold cells 9,599 against 10,064). It now stops after a fixed count of iterations, as
# many as an unloaded run reached within the old limit; the ECO steps after it clear what is left.
# The time limit stays only as a bound that no run should reach.
set route_adjustments {M2 0.05 M3 0 M4 0 M5 0 M6 0 M7 0}
set route_bottom_layer M2
set route_congestion_option -allow_congestion
set route_time_limit 3600
set route_end_iteration 24
set route_top_layer M7
