# Standard-cell area (taps and buffers included) over the core less the macros inside it.
proc utilization_figures {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set macro_area 0.0
  set cell_area 0.0
  set cell_count 0
  set slvt_count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {![$master isFiller]} {
      set cell_area [expr {$cell_area + $area}]
      incr cell_count
      if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt_count
      }
    }
  }
  set free_area [expr {$core_area - $macro_area}]
  return [dict create core_area_um2 $core_area macro_area_um2 $macro_area \
    cell_area_um2 $cell_area cells $cell_count \
    utilization_pct [expr {100.0 * $cell_area / $free_area}] \
    slvt_cells_pct [expr {100.0 * $slvt_count / max($cell_count, 1)}]]
}

# Figures and paths of a stage, as NAME.figures (one figure a line) and NAME.timing.rpt.
proc write_stage_reports {path_prefix} {
  set figures [utilization_figures]
  set out [open $path_prefix.figures w]
  dict for {name value} $figures {
    puts $out [format "%-22s %s" $name $value]
    puts [format "%-22s %s" $name $value]
  }
  close $out
  report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 -sort_by_slack -fields {slew cap fanout} -digits 1 > $path_prefix.timing.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $path_prefix.timing.rpt
}

proc append_figure {path_prefix name value} {
  set out [open $path_prefix.figures a]
  puts $out [format "%-22s %s" $name $value]
  close $out
  puts [format "%-22s %s" $name $value]
}

# Mean latency and skew of each clock's registers at each corner, from the sign-off SDC procedures that
# the constraints source.
proc append_clock_figures {path_prefix clocks} {
  foreach clock $clocks {
    dict for {corner pins} [::clock_arrival::sinks $clock] {
      set times [dict values $pins]
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      set skew [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
      append_figure $path_prefix latency_${clock}_${corner}_ps [format %.1f $mean]
      append_figure $path_prefix skew_${clock}_${corner}_ps [format %.1f $skew]
    }
  }
}

proc count_violations {path} {
  set count 0
  set in [open $path]
  while {[gets $in line] >= 0} {
    if {[string match "violation type:*" $line]} {
      incr count
    }
  }
  close $in
  return $count
}
