set level $::env(LEVEL)
source [file join [file dirname [file dirname [file normalize [info script]]]] $level setup.tcl]
set corner $::env(VIEW_CORNER)
set stage final
if {[info exists ::env(VIEW_STAGE)]} {
  set stage $::env(VIEW_STAGE)
}
set view_dir $build_dir/views
if {$stage ne "final"} {
  set view_dir $build_dir/views-$stage
}
file mkdir $view_dir

# One corner a session: with several loaded, every view takes the slow clock-to-output.
read_kit_corners [list $corner]
read_db $build_dir/$stage.odb
set ::clock_tree_built 1

# The constraints are read without their driving cell, which the model would otherwise count
# into every arc, about 25 ps that the top would then take as hold margin it does not have.
rename set_driving_cell set_driving_cell_of_constraints
proc set_driving_cell {args} {}
read_sdc $sdc_file
rename set_driving_cell {}
rename set_driving_cell_of_constraints set_driving_cell

source $platform_dir/setRC.tcl

# A placed partition has no wires yet, so its early views take the placement's wire estimate.
if {$stage eq "final"} {
  extract_for_timing $platform_dir/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}
write_timing_model -library_name ${design}_$corner $view_dir/${design}_$corner.lib
if {$corner eq "typical"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
}
