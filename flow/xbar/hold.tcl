source [file join [file dirname [info script]] setup.tcl]

# ROUTED HOLD
# Sign-off times hold with the fast corner alone, the partitions by their fast views, and picks
# each port budget's reference pin from that corner's mean clock arrival on extracted wires. This
# session does the same. It leaves slew to the other sessions: mended here, at the fast corner
# alone, slew took pairs of repeaters that cost egress paths over 130 ps at the slow corner.
# The kit's delay cells stay barred at the top: allowed, they went in as repeaters on egress
# wires that then missed setup at the slow corner by 240 ps.
read_kit_corners {fast}
read_partitions {fast}
read_db $build_dir/route.odb
set ::clock_tree_built 1
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_wire_rc -signal -layer $signal_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
extract_for_timing $platform_dir/rcx_patterns.rules
read_sdc $sdc_file
remove_fillers
repair_routed_hold $routed_hold_margin $platform_dir/rcx_patterns.rules $route_time_limit \
  [exact_hold_margin] 0
filler_placement $fill_cells
global_connect
check_antennas
check_routes $build_dir/route.drc.rpt

# Sign-off's placement check stops on a database that keeps an exclusive fence (runs/12). The
# fence only steers placement, so the routed database leaves it out.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
check_placement -verbose

write_stage_reports $build_dir/route
append_figure $build_dir/route hold_buffers [count_cells hold*]
append_figure $build_dir/route router_violations [count_violations $build_dir/route.drc.rpt]

write_db $build_dir/route.odb
write_def $build_dir/route.def
