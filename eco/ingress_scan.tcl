set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/ingress/setup.tcl
set base_dir $::env(BASE_DIR)

read_kit SS
read_db $build_dir/place.odb
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# CHAINS
# The chains keep the base's order, so that the base's scan patterns serve the narrowed partition
# and every flop keeps its scan input. Stitched by the new places, every one of them changed.
set flops [dict create]
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    dict set flops [string map {\\ ""} [$inst getName]] $inst
  }
}
set names [read_chain_file $base_dir/scan_chains.txt]
set chains [dict create]
set chained 0
dict for {chain list} $names {
  dict set chains $chain [lmap name $list {dict get $flops $name}]
  incr chained [llength $list]
}
if {$chained != [dict size $flops]} {
  error "the base chains hold $chained flops, the design [dict size $flops]"
}
dict for {chain insts} $chains {
  set tail_iterm [lindex [scan_output_tail $chain] 0]
  stitch_chain $insts [scan_input_net $chain] $tail_iterm
  puts "chain $chain: [llength $insts] flops"
}
remove_idle_ties
write_chain_file $build_dir/scan_chains.txt $names

# LEGALIZATION AND REPAIR
# As in the base: the scan enable is set free of its case analysis to get its buffer tree.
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
