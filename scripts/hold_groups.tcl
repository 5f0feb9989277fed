# Hold cells of a routed level by the kind of path they pad, with the clock arrivals at both
# ends of each group's worst path at the fast corner. LEVEL and BUILD_DIR come from the
# environment, as for a stage.
set level $::env(LEVEL)
source [file join [file dirname [file dirname [file normalize [info script]]]] flow $level setup.tcl]
read_kit_corners {fast}
if {$level eq "xbar"} {
  read_partitions {fast}
}
read_db $build_dir/route.odb
set ::clock_tree_built 1
source $platform_dir/setRC.tcl
extract_for_timing $platform_dir/rcx_patterns.rules
read_sdc $sdc_file

set block [ord::get_db_block]
proc is_hold_cell {inst} {
  return [string match hold* [$inst getName]]
}

# KIND OF AN END
# A pin on a memory, a partition, a port, a flop's scan input or data input, or other logic.
proc pin_kind {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[string match fakeram* $master_name]} {
    return bank
  }
  if {[string match fakeregfile* $master_name]} {
    return timestamp
  }
  if {[$master isBlock]} {
    return partition
  }
  set pin [[$iterm getMTerm] getName]
  if {[$master isSequential]} {
    if {$pin eq "SI" || $pin eq "SE"} {
      return scan
    }
    return register
  }
  return logic
}

# Driver of the net into the first cell of a chain, and the sinks after the last.
proc chain_driver {inst} {
  while 1 {
    set net [[$inst findITerm A] getNet]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      if {[llength [$net getBTerms]] > 0} {
        return port
      }
      return none
    }
    if {![is_hold_cell [$driver getInst]]} {
      return [pin_kind $driver]
    }
    set inst [$driver getInst]
  }
}

proc chain_sinks {inst} {
  set kinds {}
  set pins {}
  set todo [list $inst]
  while {[llength $todo] > 0} {
    set todo [lassign $todo current]
    set net [[$current findITerm Y] getNet]
    if {[llength [$net getBTerms]] > 0} {
      lappend kinds port
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      if {[is_hold_cell [$iterm getInst]]} {
        lappend todo [$iterm getInst]
      } else {
        lappend kinds [pin_kind $iterm]
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return [list [lsort -unique $kinds] $pins]
}

# GROUPS
# Only the first cell of each chain is counted as a path; every cell counts towards the total.
set cells {}
set groups {}
foreach inst [$block getInsts] {
  if {![is_hold_cell $inst]} {
    continue
  }
  dict incr cells total
  set driver_net [[$inst findITerm A] getNet]
  set first 1
  foreach iterm [$driver_net getITerms] {
    if {[$iterm isOutputSignal] && [is_hold_cell [$iterm getInst]]} {
      set first 0
    }
  }
  set from [chain_driver $inst]
  if {!$first} {
    dict incr cells chained
    continue
  }
  lassign [chain_sinks $inst] kinds pins
  set group "$from -> [join $kinds +]"
  dict lappend groups $group [lindex $pins 0]
}

set report [open $build_dir/hold_groups.rpt w]
puts $report "hold cells: [dict get $cells total], of them after another hold cell: [expr {[dict exists $cells chained] ? [dict get $cells chained] : 0}]"
puts $report [format "%-36s %6s %10s %10s %10s %10s" group chains slack_ps launch_ps capture_ps skew_ps]
dict for {group pins} $groups {
  set worst ""
  set worst_slack inf
  foreach pin [lrange $pins 0 199] {
    if {$pin eq ""} {
      continue
    }
    set path [find_timing_paths -path_delay min -to [get_pins $pin]]
    if {[llength $path] == 0} {
      continue
    }
    set slack [get_property [lindex $path 0] slack]
    if {$slack < $worst_slack} {
      set worst_slack $slack
      set worst $pin
    }
  }
  set launch n/a
  set capture n/a
  if {$worst ne ""} {
    sta::with_output_to_variable text {
      report_checks -path_delay min -to [get_pins $worst] -digits 1
    }
    set delays [regexp -all -inline {([-0-9.]+)\s+[-0-9.]+\s+clock network delay} $text]
    if {[info exists ::env(HOLD_GROUPS_DEBUG)]} { puts $text }
    if {[llength $delays] >= 4} {
      set launch [lindex $delays 1]
      set capture [lindex $delays 3]
    }
  }
  set slack_text [expr {$worst eq "" ? "n/a" : [format %.1f $worst_slack]}]
  set skew_text n/a
  if {[string is double -strict $launch] && [string is double -strict $capture]} {
    set skew_text [format %.1f [expr {$capture - $launch}]]
    set launch [format %.1f $launch]
    set capture [format %.1f $capture]
  }
  puts $report [format "%-36s %6d %10s %10s %10s %10s" $group [llength $pins] $slack_text $launch $capture $skew_text]
  if {$worst ne ""} {
    puts $report "  worst end: $worst"
  }
}
close $report
puts [exec cat $build_dir/hold_groups.rpt]
