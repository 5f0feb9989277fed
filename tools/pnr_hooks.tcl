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

# Hold repair on extracted wires, with routing and extraction again after each round.
proc repair_routed_hold {margin rules seconds} {
  repair_routed_timing -hold_margin $margin -extract_args [list -ext_model_file $rules] \
    -route_args [list -droute_time_limit $seconds]
}

proc check_routes {report} {
  detailed_route -check_only -output_drc $report
}
