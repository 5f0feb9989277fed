source [file join [file dirname [info script]] setup.tcl]

read_kit_corners {slow fast}
read_db $build_dir/clock.odb
set ::clock_tree_built 1
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
unset_dont_use $hold_delay_cells

# GLOBAL ROUTE
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $build_dir/route.congestion.rpt {*}$route_congestion_option

# SETUP AT BOTH CORNERS, AND HOLD IF REPAIRED BEFORE ROUTING
# Only the nets that repair changes are routed again, so the rest keep their routes.
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup
if {$hold_repair_before_route} {
  repair_timing -hold -hold_margin $hold_margin
}
# Slews grow from this estimate to the extracted wires: at sign-off 46 pins of the first routed
# slice were up to 35 ps over the 320 ps limit.
repair_design -slew_margin 20
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $build_dir/route.congestion.rpt \
  {*}$route_congestion_option
estimate_parasitics -global_routing
write_stage_reports $build_dir/route_global
append_figure $build_dir/route_global hold_buffers [count_cells hold*]

# ANTENNAS
repair_antennas
check_antennas

# DECAP AND FILL
filler_placement $fill_cells
global_connect

# DETAILED ROUTE
detailed_route -output_drc $build_dir/route.drc.rpt -bottom_routing_layer $route_bottom_layer \
  -top_routing_layer $route_top_layer {*}[route_time_limit $route_time_limit]
check_antennas

# ROUTED SETUP
# Both corners are loaded here, so only setup is repaired. Hold follows in a session of the fast
# corner alone. The fill makes way for the repair and comes back after it.
extract_for_timing $platform_dir/rcx_patterns.rules
read_sdc $sdc_file
remove_fillers
# Its buffers took the slew of 54 pins up to 398 ps at sign-off (runs/10), so each round
# repairs slew with the margin of global routing.
repair_routed_setup $platform_dir/rcx_patterns.rules $route_time_limit 20
filler_placement $fill_cells
global_connect
check_antennas
check_routes $build_dir/route.drc.rpt
write_stage_reports $build_dir/route_detailed
append_figure $build_dir/route_detailed hold_buffers [count_cells hold*]
append_figure $build_dir/route_detailed router_violations [count_violations $build_dir/route.drc.rpt]

write_db $build_dir/route.odb
write_def $build_dir/route.def
