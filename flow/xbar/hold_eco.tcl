source [file join [file dirname [info script]] setup.tcl]

# ROUTED HOLD ECO
# The partition clock feeds are long wires, which sign-off's timer reads slower than the router's:
# the ingress partition's clock pin arrived 25 ps later there at the fast corner, and 990 of its
# data inputs missed hold by up to 12.6 ps while the router's hold repair read +8.4 ps (runs/17).
# So an OpenROAD session times hold as sign-off does and lists the ends within the margin, and
# this session puts a hold buffer in front of each, in rounds.
set eco_hold_rounds 4
set eco_hold_buffer BUFx2_ASAP7_75t_R

read_kit_corners {slow fast}
read_partitions {slow fast}
read_db $build_dir/route.odb
set ::clock_tree_built 1
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
extract_for_timing $platform_dir/rcx_patterns.rules
read_sdc $sdc_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

remove_fillers
set index 0
# The layout is checked once more after the last round's routing, and what that check lists is
# reported and left for sign-off.
for {set round 1} {$round <= $eco_hold_rounds + 1} {incr round} {
  write_def $build_dir/hold_check.def
  exec env BUILD_DIR=$build_dir SDC_FILE=$sdc_file HOLD_MARGIN=$routed_hold_margin \
    HOLD_CHECK_DEF=$build_dir/hold_check.def \
    openroad -exit -no_splash -threads $::env(THREADS) [file join [file dirname [info script]] hold_check.tcl] \
    > $build_dir/hold_check.log 2>@1
  puts "eco hold round $round: [exec tail -1 $build_dir/hold_check.log]"
  set ends {}
  set in [open $build_dir/hold_check.txt]
  while {[gets $in line] >= 0} {
    lappend ends [lindex $line 0]
  }
  close $in
  if {[llength $ends] == 0} {
    break
  }
  if {$round > $eco_hold_rounds} {
    puts "eco hold: [llength $ends] ends left under the margin after $eco_hold_rounds rounds"
    break
  }
  begin_edits
  foreach end $ends {
    set pin [get_pins -quiet $end]
    if {[llength $pin] == 0} {
      puts "eco hold: $end is no pin, left as it is"
      continue
    }
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    insert_buffer -buffer_cell $eco_hold_buffer -load_pins $pin \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name hold_eco_$index -net_name hold_eco_net_$index
    incr index
  }
  puts "eco route: [route_edits $platform_dir/rcx_patterns.rules $route_time_limit]"
}
puts "eco hold buffers: $index"

filler_placement $fill_cells
global_connect
check_antennas
check_routes $build_dir/route.drc.rpt
write_stage_reports $build_dir/route
append_figure $build_dir/route hold_buffers [count_cells hold*]
append_figure $build_dir/route eco_hold_buffers $index
append_figure $build_dir/route router_violations [count_violations $build_dir/route.drc.rpt]

write_db $build_dir/route.odb
write_def $build_dir/route.def
