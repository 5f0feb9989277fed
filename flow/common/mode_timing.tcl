set level $::env(LEVEL)
source [file join [file dirname [file dirname [file normalize [info script]]]] $level setup.tcl]
set mode $::env(TIMING_MODE)
set ::env(SIGNOFF_MODE) $mode

read_kit SS
if {$level eq "xbar"} {
  read_partitions
}
read_db $build_dir/place.odb
# Each mode is timed in a session of its own, so that no constraint of the other is left over.
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
if {[info exists signal_wire_layer]} {
  set_wire_rc -signal -layer $signal_wire_layer
}
estimate_parasitics -placement

set out [open $build_dir/place.figures a]
foreach {name value} [list setup_wns_${mode}_ps [sta::worst_slack -max] setup_tns_${mode}_ps [sta::total_negative_slack -max]] {
  puts $out [format "%-22s %s" $name $value]
  puts [format "%-22s %s" $name $value]
}
close $out
report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout} -digits 1 > $build_dir/place.$mode.timing.rpt
