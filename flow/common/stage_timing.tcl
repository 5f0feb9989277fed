set level $::env(LEVEL)
source [file join [file dirname [file dirname [file normalize [info script]]]] $level setup.tcl]
set stage $::env(TIMING_STAGE)
set mode $::env(TIMING_MODE)
set corners $::env(TIMING_CORNERS)
set ::env(SIGNOFF_MODE) $mode

# Each mode is timed in a session of its own, with the tree's latencies in the port budgets.
read_kit_corners $corners
if {$level eq "xbar"} {
  read_partitions $corners
}
read_db $build_dir/$stage.odb
set ::clock_tree_built 1
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
if {[info exists signal_wire_layer]} {
  set_wire_rc -signal -layer $signal_wire_layer
}
if {$stage eq "route"} {
  extract_for_timing $platform_dir/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}

foreach corner $corners {
  append_figure $build_dir/$stage setup_wns_${mode}_${corner}_ps [sta::worst_slack -max -scene $corner]
  append_figure $build_dir/$stage setup_tns_${mode}_${corner}_ps [sta::total_negative_slack -max -scene $corner]
  append_figure $build_dir/$stage hold_wns_${mode}_${corner}_ps [sta::worst_slack -min -scene $corner]
}

# Clock-pin slew of the registers and macros, in a session of one corner.
if {[llength $corners] == 1} {
  set worst 0.0
  foreach pin [all_registers -clock_pins] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  append_figure $build_dir/$stage clock_slew_${mode}_${corners}_ps $worst
}
report_checks -path_delay min_max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout} -digits 1 > $build_dir/$stage.$mode.[join $corners _].timing.rpt
