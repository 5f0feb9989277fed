source [file join [file dirname [info script]] setup.tcl]

read_kit SS
read_partitions
read_db $build_dir/place.odb
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_wire_rc -signal -layer $signal_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# CHAINS
# Each chain runs from scan_in through the ingress partition and slices 0 to 3, whose links the
# netlist already holds, and then through the top's own flops to scan_out.
set chains [order_chains core_clk ring_clk 3]
dict for {chain flops} $chains {
  lassign [scan_output_tail $chain] tail_iterm head_net
  stitch_chain $flops $head_net $tail_iterm
  puts "chain $chain: [llength $flops] flops"
}

# Full chains for the flush simulation, partitions first.
set names {}
set partition_chains {}
foreach instance {u_ingress u_slice0 u_slice1 u_slice2 u_slice3} {
  set level [expr {$instance eq "u_ingress" ? "ingress" : "slice"}]
  lappend partition_chains $instance [read_chain_file [file join [file dirname $build_dir] $level scan_chains.txt]]
}
dict for {chain flops} $chains {
  set list {}
  foreach {instance partition} $partition_chains {
    foreach name [dict get $partition $chain] {
      lappend list $instance.$name
    }
  }
  foreach inst $flops {
    lappend list [$inst getName]
  }
  dict set names $chain $list
}
write_chain_file $build_dir/scan_chains.txt $names

# LEGALIZATION AND REPAIR
# The scan enable is held constant in both modes, and repair passes over held nets, so it is
# set free here to get its buffer tree within the slew limit.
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
