# Flat timing of the plane, read by OpenSTA, the timer that sign-off runs. The router's own timer
# gave three full-adder arcs in the row adders negative delays (-0.6 to -11.5 ps) where OpenSTA
# gives 7.4 to 20.5 ps on the same netlists and parasitics, and so read hold -9.9 ps where OpenSTA
# reads +35.8 ps (runs/22).
set mode $::env(CHECK_MODE)
set report_file $::env(CHECK_REPORT)
set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/common/kit.tcl
set sdc_file [file join $root constraints xbar.sdc]
set ::env(SIGNOFF_MODE) $mode
# One corner a session, as sign-off times them.
set corners [list $::env(CHECK_CORNER)]
set corner_libraries {slow SS fast FF}
set partition_instances {u_ingress u_slice0 u_slice1 u_slice2 u_slice3}

# DESIGN
# The partitions enter as their own netlists, not as abstracts, so the top is timed flat.
define_corners {*}$corners
foreach corner $corners {
  foreach lib [kit_libs [dict get $corner_libraries $corner]] {
    read_liberty -corner $corner $lib
  }
}
foreach netlist $::env(CHECK_NETLISTS) {
  read_verilog $netlist
}
link_design xbar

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

set_propagated_clock [all_clocks]

# Every driver with a load must carry its parasitics. The report lists the drivers without them;
# one that drives no pin (a full adder's unused carry) is named in the log and let stand.
report_parasitic_annotation -report_unannotated > $report_file.annotation
set in [open $report_file.annotation]
set annotation [read $in]
close $in
file delete $report_file.annotation
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  error "no count of unannotated drivers in the annotation report"
}
set loaded 0
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  if {$pin eq ""} {
    error "unannotated driver $name is neither a pin nor a port"
  }
  set net [get_nets -quiet -of_objects $pin]
  set loads {}
  if {$net ne ""} {
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  }
  if {[llength $loads] > 0} {
    puts "unannotated driver with loads: $name"
    incr loaded
  } else {
    puts "unannotated driver without loads: $name"
  }
}
puts "flat parasitics: $unannotated drivers unannotated, $loaded of them with loads"
if {$loaded > 0} {
  error "flat parasitics: $loaded drivers with loads have no parasitics"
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
