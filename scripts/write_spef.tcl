set level $::env(CHECK_LEVEL)
set root [file dirname [file dirname [file normalize [info script]]]]

# A level of the narrowed revision is built by its base level's scripts, in a folder of its own.
set base_levels [dict create ingress_narrow ingress xbar_narrow xbar]
set flow_level $level
set build_level $level
if {[dict exists $base_levels $level]} {
  set flow_level [dict get $base_levels $level]
  set build_level [file join narrow $flow_level]
}
set ::env(BUILD_DIR) [file join $root build $build_level]
set ::env(SDC_FILE) [file join $root constraints $flow_level.sdc]
source $root/flow/$flow_level/setup.tcl

read_kit SS
if {[info procs read_partitions] ne ""} {
  read_partitions
}
read_db $::env(CHECK_DESIGN)
set block [ord::get_db_block]

# NET NAMES
# A port buffer takes its port onto a new net and leaves the port's name on the inner net. The
# netlist writer then renames that net on its own, and the parasitics would miss it, so it is
# renamed here and the netlist is written beside the parasitics.
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$block findNet $name]
  if {$net ne "NULL" && $net ne [$bterm getNet]} {
    $net rename "${name}_inner"
    puts "renamed net $name"
  }
}

extract_parasitics {*}$::env(SPEF_EXTRACT_OPTIONS) -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(SPEF_FILE)
write_verilog -remove_cells [concat [list $tap_cell] $fill_cells] $::env(NETLIST_FILE)
