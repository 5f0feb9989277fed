source [file join [file dirname [info script]] setup.tcl]

# Places of the registers on register leaf nets, by clock pin, with the leaf's clock port.
proc register_sink_places {} {
  set places {}
  foreach leaf [register_leaf_nets] {
    lassign $leaf net x y port
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match SDF* [[$inst getMaster] getName]]} {
        dict set places [$inst getName] [list {*}[$inst getLocation] $port]
      }
    }
  }
  return $places
}

# Reconnects the clock pin of each register that has moved more than a limit (um) from its place
# in sink_places to the register leaf net of the same clock whose driver stands nearest, where
# that is another net. Returns the names of the registers moved to another leaf.
proc rehang_moved_sinks {places limit} {
  set block [ord::get_db_block]
  set limit_dbu [expr {$limit * [$block getDbUnitsPerMicron]}]
  set leaves [register_leaf_nets]
  set rehung {}
  dict for {name place} $places {
    lassign $place x0 y0 port
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "register $name of the tree is gone"
    }
    lassign [$inst getLocation] x y
    if {abs($x - $x0) + abs($y - $y0) <= $limit_dbu} {
      continue
    }
    set clock_pin [$inst findITerm CLK]
    set best ""
    set best_distance inf
    foreach leaf $leaves {
      lassign $leaf net leaf_x leaf_y leaf_port
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$leaf_port eq $port && $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    if {$best ne "" && $best ne [$clock_pin getNet]} {
      $clock_pin disconnect
      $clock_pin connect $best
      lappend rehung $name
    }
  }
  return $rehung
}

# Farthest that a register may move after the tree is built and keep its leaf, in um: legalization
# and repair moved no other register of the top more than 15 um.
set sink_move_limit 40

read_kit_corners {slow fast}
read_partitions {slow fast}
read_db $build_dir/scan.odb
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_wire_rc -signal -layer $signal_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
repair_spends_area $repair_area_per_period

# CLOCK TREE
set macro_clock_pins [detach_macro_clocks $macro_clock_inverter]
set partition_clock_pins [detach_partition_clocks $partition_clocks]
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  {*}[clock_tree_limits $clock_sink_slew $clock_skew]
puts "macro clock buffers: [hang_on_register_tree $macro_clock_pins $macro_clock_advance $macro_clock_buffer]"
detailed_placement
set sink_places [register_sink_places]

# Port budgets now count from the mean arrival of the tree.
set ::clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement

# PARTITION CLOCK FEEDS
# A root buffer at each clock port, then a feed to every partition clock pin.
set block [ord::get_db_block]
foreach clock $partition_clocks {
  set port [$block findBTerm $clock]
  set root_location [nearest_row_point {*}[bterm_location $port]]
  set root_net [feed_net "${clock}_feed_root_out"]
  place_buffer "${clock}_feed_root" $feed_root_buffer [$port getNet] $root_net {*}$root_location
  foreach {iterm pin_clock} $partition_clock_pins {
    if {$pin_clock eq $clock} {
      build_partition_feed $iterm $clock $root_net $root_location repeaters $feed_repeater \
        [lindex $feed_last_buffers end] $feed_delay_buffer
    }
  }
}
detailed_placement

# Each feed is trimmed to its targets, and the register trees wait for any feed that is late.
balance_partition_feeds $partition_clocks partition_feed_targets $feed_delay_buffer $tree_delay_buffer \
  $feed_last_buffers $feed_most_delays {estimate_parasitics -placement}
keep_partition_feeds 1
keep_nets_on_layers [lmap net [partition_feed_nets] {$net getName}] $feed_layers
detailed_placement
estimate_parasitics -placement

# SETUP AT BOTH CORNERS, AND HOLD IF REPAIRED BEFORE ROUTING
repair_design
repair_timing -setup

if {$hold_repair_before_route} {
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
}
set hold_buffers [count_cells hold*]

# MOVED REGISTERS
# Setup repair moves cells along late paths, registers too, but leaves them on the leaf that the
# tree gave them. One spine register went 155 um from its leaf that way, and its clock pin read a
# slew of 90 ps here and 102 ps at sign-off (limit 60). A register moved further than
# $sink_move_limit um since the tree was built hangs on the nearest register leaf of its clock.
set rehung [rehang_moved_sinks $sink_places $sink_move_limit]
puts "registers hung on a nearer leaf: [llength $rehung] $rehung"

# PORT BUFFERS
# Inputs without a buffer of their own (a hold buffer, where hold is repaired before routing) get
# one, and the long wires behind the new buffers are repaired for slew.
puts "port buffers: [buffer_bare_ports $scan_port_buffer {core_clk ring_clk}]"
detailed_placement
estimate_parasitics -placement
repair_design

# LEGALIZATION
detailed_placement
check_placement -verbose
estimate_parasitics -placement
write_stage_reports $build_dir/clock
append_figure $build_dir/clock hold_buffers $hold_buffers
append_clock_figures $build_dir/clock {core_clk ring_clk}
append_partition_clock_figures $build_dir/clock $partition_clocks

write_db $build_dir/clock.odb
write_def $build_dir/clock.def
