# ROUTER HOOKS
# Steps and options of laypnr that OpenROAD lacks or spells otherwise. The layout scripts call
# these procs, so another router needs only its own copy of this file.

proc clock_tree_limits {sink_slew skew} {
  return [list -max_sink_slew $sink_slew -max_skew $skew]
}

proc route_time_limit {seconds} {
  return [list -droute_time_limit $seconds]
}

proc extract_for_timing {rules} {
  extract_parasitics -for_timing -ext_model_file $rules
}

# Hold repair aims at its margin alone. By default it also pads ends that already meet the
# margin, which keeps slack in hand beyond it.
proc exact_hold_margin {} {
  return [list -hold_missed_only]
}

# Hold repair on extracted wires, with routing and extraction again after each round.
# With repair_limits 0 it leaves slew and capacitance alone, which a session of the fast corner
# alone would repair with no sight of setup at the slow one.
proc repair_routed_hold {margin rules seconds {hold_options {}} {repair_limits 1}} {
  set more {}
  if {[llength $hold_options] > 0} {
    set more [list -hold_args $hold_options]
  }
  if {!$repair_limits} {
    lappend more -skip_design
  }
  repair_routed_timing -hold_margin $margin -extract_args [list -ext_model_file $rules] \
    -route_args [list -droute_time_limit $seconds] {*}$more
}

# Setup repair alone on extracted wires, with routing and extraction again after each round.
# Each round also repairs slew and capacitance, on the buffers it has just added too; the slew
# margin, in percent of each limit, is kept in hand for sign-off's extraction.
proc repair_routed_setup {rules seconds {slew_margin 0}} {
  repair_routed_timing -skip_hold -extract_args [list -ext_model_file $rules] \
    -design_args [list -slew_margin $slew_margin] \
    -route_args [list -droute_time_limit $seconds]
}

proc check_routes {report} {
  detailed_route -check_only -output_drc $report
}

# Routing layers that the given nets keep to, from global routing on.
# Names are taken as they stand, brackets of bus bits too.
proc keep_nets_on_layers {names layers} {
  set_net_routing -layers $layers [get_nets [lmap name $names {string map {[ \\[ ] \\]} $name}]]
}

# Small edits of a routed design: the session opens before them, and afterwards the changed cells
# are placed and their nets routed and extracted again. Returns the router's figures.
proc begin_edits {} {
  follow_edits
}

proc route_edits {rules seconds} {
  follow_edits -detailed -route_args [list -droute_time_limit $seconds] \
    -extract_args [list -ext_model_file $rules]
}

# Price of speed in cell area for setup repair, in percent of area for 1% of the period, and
# repair that goes on closing the ends within reach while others still miss.
proc repair_spends_area {area_per_period} {
  set_opt_config -area_per_period $area_per_period -close_reachable 1
}
