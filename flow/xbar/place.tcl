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

# PARTITION OUTPUTS
set output_buffers [buffer_partition_outputs $partition_output_buffer $partition_output_reach]
puts "partition output buffers: [llength $output_buffers]"

# The north margin holds the buffers at slice 3's egress pins and at the credit inputs, and the
# repair behind them, alone. The egress wires of the other slices then turn towards their die
# pins in the channel below slice 3. With their port buffers in the margin, those turns left
# 3,700 router violations there.
set credit_buffers [buffer_inputs_at_pins egr_credit* $partition_output_buffer]
set north_margin [list 0 [expr {[slice_origin_y 3] + $slice_height}] $die_width $die_height]
puts "north margin cells: [llength [fence_instances north_margin $north_margin [concat $output_buffers $credit_buffers]]]"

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

