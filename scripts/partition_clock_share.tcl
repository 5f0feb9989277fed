# Where the mean arrival at a routed partition's registers lies between the earliest and the
# latest clock-tree path of its timing view, for each clock at one corner: the figure that the
# top's partition_clock_share holds. LEVEL, BUILD_DIR, SDC_FILE and CORNER come from the
# environment.
set level $::env(LEVEL)
set corner $::env(CORNER)
set flow_dir [file join [file dirname [file dirname [file normalize [info script]]]] flow]
source [file join $flow_dir $level setup.tcl]
source [file join $flow_dir xbar clock_feeds.tcl]
read_kit_corners [list $corner]
read_db $build_dir/final.odb
set ::clock_tree_built 1
source $platform_dir/setRC.tcl
extract_for_timing $platform_dir/rcx_patterns.rules

# As for the views, the clock ports take no driving cell.
rename set_driving_cell set_driving_cell_of_constraints
proc set_driving_cell {args} {}
read_sdc $sdc_file
foreach clock {core_clk ring_clk} {
  set mean [dict get [register_mean_arrivals $clock] $corner]
  lassign [view_clock_paths $build_dir/views/${design}_$corner.lib $clock 0] earliest latest
  puts [format "share %s %s %s: mean %.1f, view %.1f to %.1f, share %.2f" $design $clock $corner \
    $mean $earliest $latest [expr {($mean - $earliest) / ($latest - $earliest)}]]
}
