set level $::env(LEVEL)
source [file join [file dirname [file dirname [file normalize [info script]]]] flow $level setup.tcl]
set ::env(SIGNOFF_MODE) $::env(VIEW_MODE)

# Every corner is loaded and the wires extracted before the constraints are read, so that the
# mean clock arrival picks a reference pin that stands near the mean at each corner.
set corners {slow typical fast}
read_kit_corners $corners
if {[info procs read_partitions] ne ""} {
  read_partitions $corners
}
read_db $build_dir/final.odb
set ::clock_tree_built 1
source $platform_dir/setRC.tcl
extract_for_timing $platform_dir/rcx_patterns.rules

read_sdc $sdc_file
write_sdc $::env(SDC_OUT)
