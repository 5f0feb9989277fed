# Load pins over the slew limit less a margin at the slow corner, as sign-off's timer sees them,
# for the routing ECO. Read by OpenROAD from the routed DEF, with its own extraction.
# BUILD_DIR, SDC_FILE, LEVEL and SLEW_MARGIN come from the environment.
set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/kit.tcl
source $flow_dir/common/corners.tcl
set build_dir $::env(BUILD_DIR)
set ::env(SIGNOFF_MODE) func
read_kit_corners {slow}
if {$::env(LEVEL) eq "xbar"} {
  foreach {module level} {xbar_slice slice xbar_ingress ingress} {
    set view_dir [file join [file dirname $build_dir] $level views]
    read_lef [file join $view_dir $module.lef]
    read_liberty [file join $view_dir ${module}_slow.lib]
  }
}
read_def $::env(SLEW_CHECK_DEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
# Cut resistances as sign-off takes them. Without them the extraction merges each via into its
# wire, and the slews of long nets came out about 15% lower than sign-off's.
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/slew_check.spef
read_spef $build_dir/slew_check.spef

# The kit's cells all allow 320 ps. The check tightens that by the margin for the whole design
# and lists the pins that then fail.
set limit [expr {320.0 * (1.0 - $::env(SLEW_MARGIN) / 100.0)}]
set_max_transition $limit [current_design]
sta::with_output_to_variable text {
  report_check_types -max_slew -violators -digits 1
}
set out [open $build_dir/slew_check.txt w]
set count 0
foreach line [split $text "\n"] {
  if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+)\s+\(VIOLATED\)} $line -> name limit_ps slew slack]} {
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 0 || [get_property $pin direction] ne "input"} {
      continue
    }
    puts $out "[get_full_name [get_nets -of_objects $pin]] $name $slew"
    incr count
  }
}
close $out
puts "slew check: $count load pins over [format %.1f $limit] ps"
