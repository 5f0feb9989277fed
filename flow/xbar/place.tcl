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
repair_spends_area $repair_area_per_period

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

# The ring-out column holds the buffers at slice 3's ring-out pins and the last ring repeater,
# whose outputs leave at the east edge beside it. Unfenced, the column took 1,285 cells that
# global placement had spread over the east strip. With the repeater in a channel, the wires
# from the column to it and back to the ports reached 1 ns of slew at sign-off's timing.
set ring_column [list $east_strip_low [expr {[slice_origin_y 3] + $row_margin + $bank_height}] \
  [expr {$east_strip_low + $ring_column_width}] [expr {[slice_origin_y 3] + $slice_height - $row_margin - $bank_height}]]
set ring_cells [fence_instances ring_column $ring_column $output_buffers]
set group [[ord::get_db_block] findGroup ring_column]
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match u_ring_repeater5.* [$inst getName]]} {
    $group addInst $inst
    lappend ring_cells $inst
  }
}
puts "ring-out column cells: [llength $ring_cells]"

# The partition output buffers are legalized beside their pins and then held there, as they
# are. Left free, repair resized some and legalization then moved them up to 150 um, into the
# next channel, so that the partition pin drove the whole way across the slice: 73 pins over
# the slew margin in the routed ECO, up to 600 ps (runs/21).
detailed_placement
foreach inst $output_buffers {
  $inst setDoNotTouch 1
  $inst setPlacementStatus LOCKED
}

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

