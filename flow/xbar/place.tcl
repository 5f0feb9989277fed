source [file join [file dirname [info script]] setup.tcl]

read_kit SS
read_partitions
read_db $build_dir/floorplan.odb
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
# Top nets cross the partitions on M7 alone, so they are estimated on M7.
set_wire_rc -signal -layer M7
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density

# SLEW, LOAD AND FANOUT
estimate_parasitics -placement
repair_design

# LEGALIZATION
# Cells go onto the rows, so the checks see them out of every keep-out and blockage.
detailed_placement
check_placement -verbose
estimate_parasitics -placement
write_stage_reports $build_dir/place

write_db $build_dir/place.odb
write_def $build_dir/place.def

