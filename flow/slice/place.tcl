source [file join [file dirname [info script]] setup.tcl]

read_kit SS
read_db $build_dir/floorplan.odb
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# GLOBAL PLACEMENT
set channel_blockages {}
for {set k 0} {$k < 4} {incr k} {
  set x0 [expr {[lindex [column_span $k] 0] + $bank_width}]
  set x1 [expr {$x0 + $pin_channel}]
  foreach {y0 y1} [list $row_margin $strip_low $strip_high [expr {$die_height - $row_margin}]] {
    lappend channel_blockages [create_blockage -region [list $x0 $y0 $x1 $y1] -max_density $channel_density]
  }
}
global_placement -timing_driven -density $place_density

# The taps in the channels would break the density limits at legalization.
foreach blockage $channel_blockages {
  odb::dbBlockage_destroy $blockage
}

# SLEW, LOAD AND FANOUT
estimate_parasitics -placement
repair_design

# SETUP
repair_timing -setup

# LEGALIZATION
# Cells go onto the rows, so the checks see them out of every keep-out and blockage.
detailed_placement
check_placement -verbose
estimate_parasitics -placement
write_stage_reports $build_dir/place

write_db $build_dir/place.odb
write_def $build_dir/place.def
write_verilog -remove_cells [list $tap_cell] $build_dir/place.v

# ABSTRACT FOR THE TOP
write_abstract_lef -bloat_occupied_layers $build_dir/$design.lef
write_timing_model -library_name ${design}_SS $build_dir/${design}_SS.lib
