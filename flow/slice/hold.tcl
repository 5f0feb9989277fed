source [file join [file dirname [info script]] setup.tcl]

# ROUTED HOLD
# Sign-off times hold with the fast corner alone, and picks each port budget's reference pin
# from that corner's mean clock arrival on extracted wires. This session does the same: it loads
# the fast corner only and reads the constraints after extraction. With the slow corner loaded
# too, the reference pins are chosen for both corners at once and need not be the fast corner's.
# Setup at the slow corner is not seen here, so the stage timing that follows is its check.
read_kit_corners {fast}
read_db $build_dir/route.odb
set ::clock_tree_built 1
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
unset_dont_use $hold_delay_cells
extract_for_timing $platform_dir/rcx_patterns.rules
read_sdc $sdc_file
remove_fillers
repair_routed_hold $routed_hold_margin $platform_dir/rcx_patterns.rules $route_time_limit \
  [exact_hold_margin]
filler_placement $fill_cells
global_connect
check_antennas
check_routes $build_dir/route.drc.rpt
write_stage_reports $build_dir/route
append_figure $build_dir/route hold_buffers [count_cells hold*]
append_figure $build_dir/route router_violations [count_violations $build_dir/route.drc.rpt]

write_db $build_dir/route.odb
write_def $build_dir/route.def
