source [file join [file dirname [info script]] setup.tcl]

read_kit SS
read_partitions
read_db $build_dir/floorplan.odb
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_wire_rc -signal -layer $signal_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density

# SLEW, LOAD AND FANOUT
estimate_parasitics -placement
repair_design

# SETUP
repair_timing -setup

# LEGALIZATION
# Cells go onto the rows, so the checks see them out of every keep-out and blockage.
detailed_placement

# Repeaters that repair puts over a partition land in the nearest channel, up to 140 um away,
# so setup is repaired again on the legal places.
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -verbose
estimate_parasitics -placement
write_stage_reports $build_dir/place

write_db $build_dir/place.odb
write_def $build_dir/place.def

