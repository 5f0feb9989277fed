set level $::env(LEVEL)
source [file join [file dirname [file dirname [file normalize [info script]]]] $level setup.tcl]

# ROUTED ECO
# Sign-off times with OpenSTA, which gave a scan-enable net of the slice 336 ps of slew where the
# router's own timer gave 185 ps on the same parasitics (runs/16). So an OpenROAD session reads
# the routed layout as sign-off does and lists the load pins over the slew limit less a margin,
# and this session buffers them off their nets. Each round buffers what the check before it
# found; the check that follows the last round only counts the pins still over the aim, as the
# stage figure eco_slew_pins_left. Three rounds left one buffer input of the top at 324.1 ps
# unchecked (runs/24). Wires that the router left in violation are taken out and routed again.
set eco_slew_margin 10
set eco_rounds 5
if {![info exists eco_buffer]} {
  set eco_buffer BUFx4f_ASAP7_75t_L
}

read_kit_corners {slow fast}
if {$level eq "xbar"} {
  read_partitions {slow fast}
}
read_db $build_dir/route.odb
set ::clock_tree_built 1
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
extract_for_timing $platform_dir/rcx_patterns.rules
read_sdc $sdc_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SLEW
# The slew of these nets comes from the wire more than from the driver, so each buffer stands
# halfway between the driver and the far loads that it takes over. A long net can need a
# second round.
proc instance_location {name} {
  global block dbu
  lassign [[$block findInst $name] getLocation] x y
  return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

remove_fillers
set index 0
set pins_left 0
for {set round 1} {$round <= $eco_rounds + 1} {incr round} {
  write_def $build_dir/slew_check.def
  exec env BUILD_DIR=$build_dir SDC_FILE=$sdc_file LEVEL=$level SLEW_MARGIN=$eco_slew_margin \
    SLEW_CHECK_DEF=$build_dir/slew_check.def \
    openroad -exit -no_splash -threads $::env(THREADS) [file join [file dirname [info script]] slew_check.tcl] \
    > $build_dir/slew_check.log 2>@1
  puts "eco slew round $round: [exec tail -1 $build_dir/slew_check.log]"
  set far_loads {}
  set in [open $build_dir/slew_check.txt]
  while {[gets $in line] >= 0} {
    lassign $line net pin
    dict lappend far_loads $net $pin
  }
  close $in
  if {[dict size $far_loads] == 0} {
    break
  }
  if {$round > $eco_rounds} {
    dict for {net pins} $far_loads {
      incr pins_left [llength $pins]
      puts "eco slew: after $eco_rounds rounds still over the aim: $pins"
    }
    break
  }
  begin_edits
  dict for {net pins} $far_loads {
    set x 0.0
    set y 0.0
    foreach pin $pins {
      lassign [instance_location [get_name [get_cells -of_objects [get_pins $pin]]]] pin_x pin_y
      set x [expr {$x + $pin_x / [llength $pins]}]
      set y [expr {$y + $pin_y / [llength $pins]}]
    }
    set driver [lindex [get_pins -of_objects [get_nets $net] -filter "direction == output"] 0]
    if {$driver ne ""} {
      lassign [instance_location [get_name [get_cells -of_objects $driver]]] driver_x driver_y
      set x [expr {($x + $driver_x) / 2}]
      set y [expr {($y + $driver_y) / 2}]
    }
    # Where the level offers a place for it (the top, whose rows lie only in channels and margins
    # and are crowded beside the partitions' pins), the buffer goes to the nearest free place on a
    # row. Halfway over a partition, a buffer for a slice's side pin was legalized 260 um away,
    # and the pin then drove 1.27 ns of slew (runs/21).
    if {[llength [info procs free_row_point]] > 0} {
      lassign [free_row_point $x $y [[[ord::get_db] findMaster $eco_buffer] getWidth]] x y
    }
    set db_net [$block findNet $net]
    if {$db_net ne "NULL" && [$db_net isDoNotTouch]} {
      puts "eco slew: net $net is kept from repair, left as it is"
      continue
    }
    if {[catch {insert_buffer -buffer_cell $eco_buffer -load_pins [get_pins $pins] -location [list $x $y] \
        -buffer_name eco_slew_$index -net_name eco_slew_net_$index} message]} {
      puts "eco slew: net $net left as it is: $message"
      continue
    }
    # The router appends a number to the names given, so the new net is found from its loads. By
    # the name given, the rule missed every new net, which then ran on M3 and M5, and two
    # rounds left the same three loads over the margin (runs/20).
    if {[info exists eco_net_layers]} {
      set new_net [get_full_name [get_nets -of_objects [get_pins [lindex $pins 0]]]]
      keep_nets_on_layers [list $net $new_net] $eco_net_layers
    }
    incr index
  }
  puts "eco route: [route_edits $platform_dir/rcx_patterns.rules $route_time_limit]"
}
puts "eco slew buffers: $index"

# WIRES IN VIOLATION
# The router can leave one short between two long wires that it does not clear in later
# passes, the same pair over a whole partition. Both wires are taken out and routed again,
# with the rest kept, in up to three rounds.
check_routes $build_dir/route.drc.rpt
for {set round 1} {$round <= 3} {incr round} {
  set names {}
  set in [open $build_dir/route.drc.rpt]
  while {[gets $in line] >= 0} {
    foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
      if {$name ni {VDD VSS}} {
        lappend names $name
      }
    }
  }
  close $in
  set names [lsort -unique $names]
  puts "eco reroute round $round: [llength $names] nets in violations"
  if {[llength $names] == 0} {
    break
  }
  global_route -start_incremental
  foreach name $names {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental {*}$route_congestion_option
  detailed_route -output_drc $build_dir/route.drc.rpt -bottom_routing_layer $route_bottom_layer \
    -top_routing_layer $route_top_layer {*}[route_time_limit $route_time_limit]
  check_routes $build_dir/route.drc.rpt
}
filler_placement $fill_cells
global_connect
check_antennas
check_routes $build_dir/route.drc.rpt
write_stage_reports $build_dir/route
append_figure $build_dir/route hold_buffers [count_cells hold*]
append_figure $build_dir/route eco_slew_buffers $index
append_figure $build_dir/route eco_slew_pins_left $pins_left
append_figure $build_dir/route router_violations [count_violations $build_dir/route.drc.rpt]

write_db $build_dir/route.odb
write_def $build_dir/route.def
