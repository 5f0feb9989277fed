source [file join [file dirname [info script]] setup.tcl]

read_kit_corners {slow fast}
read_partitions {slow fast}
read_db $build_dir/clock.odb
set ::clock_tree_built 1
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_wire_rc -signal -layer $signal_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
repair_spends_area $repair_area_per_period

# GLOBAL ROUTE
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
keep_nets_on_layers [lmap net [partition_feed_nets] {$net getName}] $feed_layers
estimate_parasitics -placement
set west_nets [critical_west_edge_nets]
puts "west-margin nets on $west_edge_layers: [llength $west_nets]"
keep_nets_on_layers $west_nets $west_edge_layers

# The last ring repeater's registers in the ring-out column hang on leaf buffers in the channel
# below slice 3, about 100 um away. On M4 and M5 that wire gave them 64 ps of clock slew at
# typical (runs/16), so their clock nets keep to M6 and M7 too.
set ring_column_clock_nets {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match u_ring_repeater5.* [$inst getName]] && [[$inst getMaster] isSequential]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isClocked] && [$iterm getNet] ne "NULL"} {
        lappend ring_column_clock_nets [[$iterm getNet] getName]
      }
    }
  }
}
set ring_column_clock_nets [lsort -unique $ring_column_clock_nets]
puts "ring-out column clock nets on $west_edge_layers: $ring_column_clock_nets"
keep_nets_on_layers $ring_column_clock_nets $west_edge_layers
global_route -congestion_report_file $build_dir/route.congestion.rpt {*}$route_congestion_option

# PARTITION CLOCK FEEDS
# The feeds' long wires move more from estimate to route than the tree's short ones, so the feeds
# are trimmed again on the global routes before repair.
set routed_update {
  detailed_placement
  global_route -end_incremental {*}$route_congestion_option
  estimate_parasitics -global_routing
  global_route -start_incremental
}
keep_partition_feeds 0
estimate_parasitics -global_routing
global_route -start_incremental
balance_partition_feeds $partition_clocks partition_feed_targets $feed_delay_buffer $tree_delay_buffer \
  $feed_last_buffers $feed_most_delays $routed_update
global_route -end_incremental {*}$route_congestion_option
keep_partition_feeds 1
keep_nets_on_layers [lmap net [partition_feed_nets] {$net getName}] $feed_layers

# SETUP AT BOTH CORNERS, AND HOLD IF REPAIRED BEFORE ROUTING
# Only the nets that repair changes are routed again, so the rest keep their routes.
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup
if {$hold_repair_before_route} {
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
}
detailed_placement
check_placement -verbose
set west_nets [critical_west_edge_nets]
puts "west-margin nets on $west_edge_layers after repair: [llength $west_nets]"
keep_nets_on_layers $west_nets $west_edge_layers
global_route -end_incremental -congestion_report_file $build_dir/route.congestion.rpt \
  {*}$route_congestion_option
estimate_parasitics -global_routing
write_stage_reports $build_dir/route_global
append_figure $build_dir/route_global hold_buffers [count_cells hold*]
append_clock_figures $build_dir/route_global {core_clk ring_clk}
append_partition_clock_figures $build_dir/route_global $partition_clocks

# ANTENNAS
repair_antennas
check_antennas

# DECAP AND FILL
filler_placement $fill_cells
global_connect

# DETAILED ROUTE
detailed_route -output_drc $build_dir/route.drc.rpt -bottom_routing_layer $route_bottom_layer \
  -top_routing_layer $route_top_layer -droute_end_iter $route_end_iteration \
  {*}[route_time_limit $route_time_limit]
check_antennas

# ROUTED REPAIR
# The constraints are read again for the routed tree. Hold is repaired in a session of the fast
# corner alone that follows. A routed setup repair here, with both corners loaded, moved long
# egress wires onto M7 where detailed routing then left about 300 shorts that did not converge.
# The fill makes way for the feed trim and comes back after it.
extract_for_timing $platform_dir/rcx_patterns.rules
read_sdc $sdc_file
remove_fillers

# PARTITION CLOCK FEEDS ON EXTRACTED WIRES
# The tree's short wires come out 30 to 40 ps quicker on extraction than on either estimate, and
# the feeds' long ones about as the global routes said, so each feed is trimmed once more before
# hold repair. Only the nets beside the last buffers and the tree delays change, whose wires are
# short enough to leave out of the timing until they are routed again.
keep_partition_feeds 0
global_route -start_incremental
set block [ord::get_db_block]
set touched {}
foreach feed [balance_partition_feeds $partition_clocks partition_feed_targets $feed_delay_buffer \
    $tree_delay_buffer $feed_last_buffers $feed_most_delays {}] {
  lappend touched {*}[feed_tail_nets $feed]
}
foreach clock $partition_clocks {
  lappend touched {*}[tree_delay_nets $clock]
}
set new_cells {}
foreach inst [$block getInsts] {
  if {[regexp {_feed_(delay_[0-9]+|last)$|_tree_delay_[0-9]+$} [$inst getName]]} {
    lappend new_cells $inst
  }
}
place_new_cells $new_cells
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental {*}$route_congestion_option
keep_partition_feeds 1
keep_nets_on_layers [lmap net [partition_feed_nets] {$net getName}] $feed_layers
detailed_route -output_drc $build_dir/route.drc.rpt -bottom_routing_layer $route_bottom_layer \
  -top_routing_layer $route_top_layer {*}[route_time_limit $route_time_limit]
filler_placement $fill_cells
global_connect
check_antennas
check_routes $build_dir/route.drc.rpt
write_stage_reports $build_dir/route_detailed
append_figure $build_dir/route_detailed hold_buffers [count_cells hold*]
append_figure $build_dir/route_detailed router_violations [count_violations $build_dir/route.drc.rpt]
append_clock_figures $build_dir/route_detailed {core_clk ring_clk}
append_partition_clock_figures $build_dir/route_detailed $partition_clocks

write_db $build_dir/route.odb
write_def $build_dir/route.def
