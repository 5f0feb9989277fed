set mode $::env(CHECK_MODE)
set report_file $::env(CHECK_REPORT)
set root [file dirname [file dirname [file normalize [info script]]]]

set ::env(BUILD_DIR) [file join $root build xbar]
set ::env(SDC_FILE) [file join $root constraints xbar.sdc]
source $root/flow/xbar/setup.tcl
set ::env(SIGNOFF_MODE) $mode
set corners {slow fast}
set partition_instances {u_ingress u_slice0 u_slice1 u_slice2 u_slice3}

# DESIGN
# The partitions enter as their own netlists, not as abstracts, so the top is timed flat.
read_kit_corners $corners
foreach netlist $::env(CHECK_NETLISTS) {
  read_verilog $netlist
}
link_design -hier xbar

# Each level's parasitics, the partitions' under their instances.
foreach {instance spef} $::env(CHECK_SPEFS) {
  if {$instance eq "top"} {
    read_spef $spef
  } else {
    read_spef -path $instance $spef
  }
}

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $sdc_file

if {[info exists ::env(CHECK_EXTRA_SDC)] && $::env(CHECK_EXTRA_SDC) ne ""} {
  read_sdc $::env(CHECK_EXTRA_SDC)
}

# The macros have typical views only, so they get the partitions' wider derates.
foreach macro {fakeram7_64x256 fakeregfile_64x64} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
}

# The configuration handshake inside each partition keeps the bound that the partition's own
# constraints give it, since the top's constraints do not reach inside.
set handshake_paths {
  *.src_req* *.dst_req_sync[0]*
  *.src_hold* *.dst_data*
  *.dst_ack* *.src_ack_sync[0]*
  *.dst_loaded* *.src_reload_sync[0]*
}
foreach instance $partition_instances {
  foreach {from to} $handshake_paths {
    set from_cells [get_cells $instance/$from]
    set to_cells [get_cells $instance/$to]
    if {[llength $from_cells] == 0 || [llength $to_cells] == 0} {
      error "no handshake registers $instance/$from or $instance/$to"
    }
    set_max_delay 1000 -ignore_clock_latency -from $from_cells -to $to_cells
    set_false_path -hold -from $from_cells -to $to_cells
  }
}

# SLACK
set failures 0
foreach corner $corners {
  set setup [sta::worst_slack -max -scene $corner]
  set setup_total [sta::total_negative_slack -max -scene $corner]
  set hold [sta::worst_slack -min -scene $corner]
  puts [format "%s %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $mode $corner $setup $setup_total $hold]
  if {$setup < 0 || $hold < 0} {
    incr failures
  }
}

# PATHS ACROSS PARTITION BOUNDARIES
set boundary [get_pins -of_objects [get_cells $partition_instances]]
puts "partition boundary: [llength $boundary] pins"
report_checks -path_delay min_max -through $boundary -group_path_count 20 -endpoint_path_count 1 \
  -sort_by_slack -format end > $report_file.end
report_checks -path_delay min_max -through $boundary -group_path_count 5 -endpoint_path_count 1 \
  -sort_by_slack -fields {slew cap fanout} -digits 1 > $report_file
foreach corner $corners {
  foreach delay {max min} {
    report_checks -path_delay $delay -scene $corner -through $boundary -group_path_count 1 \
      -format slack_only > $report_file.slack
    set in [open $report_file.slack]
    foreach line [split [read $in] "\n"] {
      if {[regexp {^(\S+)\s+(-?[0-9.]+)$} $line -> group slack]} {
        puts "$mode $corner $delay across a boundary: $group $slack ps"
      }
    }
    close $in
  }
}
file delete $report_file.slack

if {$failures > 0} {
  puts "flat timing in $mode: negative slack at $failures corners"
  exit 1
}
puts "flat timing in $mode: pass"
exit 0
