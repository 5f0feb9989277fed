set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/xbar/setup.tcl

# HOLD BUFFERS THAT THE NARROWED PARTITION NO LONGER NEEDS
# The top padded each path out of the base ingress partition for hold. The rehardened partition
# drives some of its outputs up to 100 ps later, so those paths now miss setup by the padding.
# On each path that misses setup at the slow corner, the hold buffers nearest its end are taken
# out, as many as setup needs and as hold at the fast corner allows. The routed hold repair
# that follows puts back any that hold turns out to need.
set hold_buffer_delay 20.0
set setup_buffer_delay 28.0
set removal_margin [expr {$routed_hold_margin + 4.0}]

read_kit_corners {slow fast}
read_partitions {slow fast}
read_db $build_dir/route.odb
set ::clock_tree_built 1
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_wire_rc -signal -layer $signal_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
extract_for_timing $platform_dir/rcx_patterns.rules
read_sdc $sdc_file
set block [ord::get_db_block]
file delete $build_dir/route_timing.figures
append_figure $build_dir/route_timing setup_before_ps [sta::worst_slack -max -scene slow]
append_figure $build_dir/route_timing hold_before_ps [sta::worst_slack -min -scene fast]

# Hold buffers on the single-load stretch of buffers that drives the net into an endpoint, nearest
# the end first. Repair buffers between them are passed over: on the ingress partition's credit
# outputs a repeater stands between the last hold buffer and the port.
proc hold_chain {net} {
  set chain {}
  while {$net ne "NULL"} {
    set loads [expr {[llength [$net getBTerms]] + [llength [$net getITerms]] - 1}]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || $loads > 1} {
      break
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      break
    }
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
      lappend chain $inst
    }
    set net [[$inst findITerm A] getNet]
  }
  return $chain
}

proc endpoint_net {name} {
  global block
  set bterm [$block findBTerm $name]
  if {$bterm ne "NULL"} {
    return [$bterm getNet]
  }
  lassign [split $name /] inst_name pin_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    return "NULL"
  }
  return [[$inst findITerm $pin_name] getNet]
}

# The loads of the buffer's output join its input net. A port keeps its own net, which then takes
# the input net's driver and loads instead.
proc remove_buffer {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  set keep $input
  set drop $output
  if {[llength [$output getBTerms]] > 0} {
    set keep $output
    set drop $input
  }
  odb::dbInst_destroy $inst
  foreach iterm [$drop getITerms] {
    $iterm disconnect
    $iterm connect $keep
  }
  foreach bterm [$drop getBTerms] {
    $bterm connect $keep
  }
  odb::dbNet_destroy $drop
}

set removals {}
foreach path_end [find_timing_paths -path_delay max -scene slow -group_path_count 2000 -endpoint_path_count 1 \
    -slack_max 0] {
  set endpoint [get_property $path_end endpoint]
  set name [get_full_name $endpoint]
  set setup [get_property $path_end slack]
  set hold_end [lindex [find_timing_paths -to $endpoint -path_delay min -scene fast] 0]
  if {$hold_end eq ""} {
    continue
  }
  set hold [get_property $hold_end slack]
  set net [endpoint_net $name]
  if {$net eq "NULL"} {
    continue
  }
  set chain [hold_chain $net]
  set needed [expr {int(ceil(-$setup / $setup_buffer_delay))}]
  set allowed [expr {int(floor(($hold - $removal_margin) / $hold_buffer_delay))}]
  set count [expr {min($needed, $allowed, [llength $chain])}]
  if {$count > 0} {
    puts [format "%s: setup %.1f ps, hold %.1f ps, %d hold buffers, %d taken out" $name $setup $hold \
      [llength $chain] $count]
    lappend removals {*}[lrange $chain 0 [expr {$count - 1}]]
  }
}

# CLOCK CELLS STAY
# The clock tree, the partition feeds and their registers keep their places for the rest of the
# ECO. Legalizing the later edits once moved a feed delay buffer by a site.
set fixed 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus FIRM
      incr fixed
    }
  }
}
puts "clock cells fixed: $fixed"

begin_edits
foreach inst $removals {
  remove_buffer $inst
}
puts "eco route: [route_edits $platform_dir/rcx_patterns.rules $route_time_limit]"
append_figure $build_dir/route_timing hold_buffers_removed [llength $removals]
append_figure $build_dir/route_timing setup_after_ps [sta::worst_slack -max -scene slow]
append_figure $build_dir/route_timing hold_after_ps [sta::worst_slack -min -scene fast]
check_routes $build_dir/route.drc.rpt
append_figure $build_dir/route_timing router_violations [count_violations $build_dir/route.drc.rpt]

write_db $build_dir/route.odb
write_def $build_dir/route.def
