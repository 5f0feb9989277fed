# Setup slack of a level's worst endpoints at the slow corner on three sets of parasitics: the
# flow's extraction, the same with the cut resistances that sign-off takes, and sign-off's own
# SPEF. LEVEL, BUILD_DIR, SDC_FILE and SIGNOFF_SPEF come from the environment.
set level $::env(LEVEL)
source [file join [file dirname [file dirname [file normalize [info script]]]] flow $level setup.tcl]
read_kit_corners {slow}
if {$level eq "xbar"} {
  read_partitions {slow}
}
read_db $build_dir/final.odb
set ::clock_tree_built 1
source $platform_dir/setRC.tcl
read_sdc $sdc_file

proc endpoint_slacks {pins} {
  set slacks {}
  foreach pin $pins {
    set path [find_timing_paths -path_delay max -to [get_pins -quiet $pin]]
    if {[llength $path] == 0} {
      set path [find_timing_paths -path_delay max -to [get_ports -quiet $pin]]
    }
    lappend slacks [format %.1f [get_property [lindex $path 0] slack]]
  }
  return $slacks
}

# The endpoints are the worst on the flow's own extraction.
extract_for_timing $platform_dir/rcx_patterns.rules
set pins {}
foreach path [find_timing_paths -path_delay max -group_path_count 40 -endpoint_path_count 1] {
  lappend pins [get_full_name [get_property $path endpoint]]
}
set flow [endpoint_slacks $pins]

if {![info exists signoff_cut_ohms]} {
  set signoff_cut_ohms {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}
}
set tech [ord::get_db_tech]
set kept {}
foreach {layer ohms} $signoff_cut_ohms {
  lappend kept $layer [[$tech findLayer $layer] getResistance]
  [$tech findLayer $layer] setResistance $ohms
}
extract_for_timing $platform_dir/rcx_patterns.rules
set cuts [endpoint_slacks $pins]

read_spef $::env(SIGNOFF_SPEF)
set signoff [endpoint_slacks $pins]

puts [format "%-60s %8s %8s %8s" endpoint flow cuts signoff]
foreach pin $pins a $flow b $cuts c $signoff {
  puts [format "%-60s %8s %8s %8s" $pin $a $b $c]
}
puts "cut resistances before: $kept"
