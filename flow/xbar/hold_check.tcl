# Hold ends within the margin at the fast corner alone, as sign-off's timer sees them, for the
# routed hold ECO. Read by OpenROAD from the routed DEF, with its own extraction.
# BUILD_DIR, SDC_FILE, HOLD_MARGIN and HOLD_CHECK_DEF come from the environment.
set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/kit.tcl
source $flow_dir/common/corners.tcl
set build_dir $::env(BUILD_DIR)
set ::env(SIGNOFF_MODE) func
read_kit_corners {fast}
foreach {module level} {xbar_slice slice xbar_ingress ingress} {
  set view_dir [file join [file dirname $build_dir] $level views]
  read_lef [file join $view_dir $module.lef]
  read_liberty [file join $view_dir ${module}_fast.lib]
}
read_def $::env(HOLD_CHECK_DEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# Cut resistances as sign-off takes them, as in the slew check.
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/hold_check.spef
read_spef $build_dir/hold_check.spef

# One line for each end within the margin: the end pin and its slack in ps. The path search takes
# its slack bound in the session's time unit (ps with these libraries), while a path's slack comes
# back in seconds. Until this was found the bound went in as seconds, about zero in ps, so the ECO
# padded only ends that already missed, and sign-off read -0.8 ps at 5 ends (runs/21).
set unit [sta::unit_scale time]
set margin [expr {$::env(HOLD_MARGIN) * 1e-12 / $unit}]
set out [open $build_dir/hold_check.txt w]
set count 0
foreach end [sta::find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max $margin] {
  set pin [[$end vertex] pin]
  set slack [expr {[$end slack] * 1e12}]
  if {$slack >= $::env(HOLD_MARGIN)} {
    error "hold check: [get_full_name $pin] has $slack ps, not under the margin it was searched with"
  }
  puts $out "[get_full_name $pin] [format %.2f $slack]"
  incr count
}
close $out

# The session's worst hold slack, in ps. With no end listed it must not lie under the margin.
set worst [expr {[sta::worst_slack_cmd min] * 1e12}]
if {$count == 0 && $worst < $::env(HOLD_MARGIN)} {
  error "hold check: worst hold slack [format %.2f $worst] ps is under the margin, but no end was listed"
}
puts "hold check: $count ends under [format %.1f $::env(HOLD_MARGIN)] ps, worst [format %.2f $worst] ps"
