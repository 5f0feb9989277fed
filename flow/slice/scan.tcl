source [file join [file dirname [info script]] setup.tcl]

read_kit SS
read_db $build_dir/place.odb
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# CHAINS
# Chains 0 to 2 take the core_clk flops and chain 3 the ring_clk flops, as the scan ports say.
set chains [order_chains core_clk ring_clk 3]
dict for {chain flops} $chains {
  set tail_iterm [lindex [scan_output_tail $chain] 0]
  stitch_chain $flops [scan_input_net $chain] $tail_iterm
  puts "chain $chain: [llength $flops] flops"
}
remove_idle_ties
set names {}
dict for {chain flops} $chains {
  set list {}
  foreach inst $flops {
    lappend list [$inst getName]
  }
  dict set names $chain $list
}
write_chain_file $build_dir/scan_chains.txt $names

# LEGALIZATION AND REPAIR
# The chain wires load the flop outputs, and the port buffers need legal places. The scan
# enable is held in both modes, and repair passes over held nets, so it is set free here to
# get its buffer tree within the slew limit.
detailed_placement
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
estimate_parasitics -placement
write_stage_reports $build_dir/scan

write_db $build_dir/scan.odb
write_def $build_dir/scan.def
write_verilog -remove_cells [list $tap_cell] $build_dir/scan.v
