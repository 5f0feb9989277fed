source [file join [file dirname [info script]] setup.tcl]

read_kit_corners {slow fast}
read_db $build_dir/scan.odb
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
unset_dont_use $hold_delay_cells

# CLOCK TREE
set macro_clock_pins [detach_macro_clocks $macro_clock_inverter]
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  {*}[clock_tree_limits $clock_sink_slew $clock_skew]
puts "macro clock buffers: [hang_on_register_tree $macro_clock_pins $macro_clock_advance $macro_clock_buffer]"
detailed_placement

# Port budgets now count from the mean arrival of the tree.
set ::clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement

# SETUP AT BOTH CORNERS, AND HOLD IF REPAIRED BEFORE ROUTING
repair_design
repair_timing -setup

if {$hold_repair_before_route} {
  repair_timing -hold -hold_margin $hold_margin
}
set hold_buffers [count_cells hold*]

# PORT BUFFERS
# Inputs without a buffer of their own (a hold buffer, where hold is repaired before routing) get
# one, and the long wires behind the new buffers are repaired for slew.
puts "port buffers: [buffer_bare_ports $scan_port_buffer {core_clk ring_clk}]"
detailed_placement
estimate_parasitics -placement
repair_design
puts "kept port buffers: [keep_port_buffers]"

# LEGALIZATION
detailed_placement
check_placement -verbose
estimate_parasitics -placement
write_stage_reports $build_dir/clock
append_figure $build_dir/clock hold_buffers $hold_buffers
append_clock_figures $build_dir/clock {core_clk ring_clk}

write_db $build_dir/clock.odb
write_def $build_dir/clock.def
