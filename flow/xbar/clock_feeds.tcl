# PARTITION CLOCK FEEDS
# The tree builder balances a partition's clock pin to the earliest sink inside it, which in the
# slice is a memory clocked ahead of the registers, so the partitions' registers were clocked up
# to 125 ps after the top's. Their clock pins leave the tree before it is built, and each gets a
# chain of its own from the clock port, trimmed so that the pin's arrival plus the partition's
# own latency meets the mean arrival at the top's registers.

# Detaches the clock pins of the hardened partitions, and returns them with their clocks.
proc detach_partition_clocks {clocks} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach clock $clocks {
      set iterm [$inst findITerm $clock]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        $iterm disconnect
        lappend pins $iterm $clock
      }
    }
  }
  return $pins
}

# Linear interpolation in a one-dimensional table, held at its ends.
proc table_value {index values x} {
  if {$x <= [lindex $index 0]} {
    return [lindex $values 0]
  }
  for {set i 1} {$i < [llength $index]} {incr i} {
    set x1 [lindex $index $i]
    if {$x <= $x1} {
      set x0 [lindex $index [expr {$i - 1}]]
      set y0 [lindex $values [expr {$i - 1}]]
      set y1 [lindex $values $i]
      return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
    }
  }
  return [lindex $values end]
}

# Earliest and latest clock-tree paths that a partition's Liberty view gives at a clock pin, for
# a rising edge with the given slew, in the view's time unit.
proc view_clock_paths {lib_file pin slew} {
  set in [open $lib_file]
  set text [read $in]
  close $in
  set start [string first "pin(\"$pin\")" $text]
  if {$start < 0} {
    error "no pin $pin in $lib_file"
  }
  set paths {}
  foreach type {min_clock_tree_path max_clock_tree_path} {
    set at [string first "timing_type : $type;" $text $start]
    if {$at < 0 || ![regexp -start $at {cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)} $text -> template values]} {
      error "no $type at $pin in $lib_file"
    }
    set pattern [string map [list TEMPLATE $template] {lu_table_template\(TEMPLATE\)\s*\{[^\}]*index_1\("([^"]*)"\)}]
    if {![regexp $pattern $text -> index]} {
      error "no table $template in $lib_file"
    }
    lappend paths [table_value [split $index ,] [split $values ,] $slew]
  }
  return $paths
}

# Arrival of a clock's rising edge at a pin, midway between early and late, as sign-off takes
# it at a register.
proc clock_pin_arrival {pin clock corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late]} {
    error "no arrival of $clock at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

# Mean arrival at the top's registers, by corner.
proc register_mean_arrivals {clock} {
  set means {}
  dict for {corner pins} [::clock_arrival::sinks $clock] {
    set times [dict values $pins]
    dict set means $corner [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  }
  return $means
}

proc feed_net {name} {
  set net [new_net $name]
  $net setSigType CLOCK
  return $net
}

# Bands of placement rows along y, as merged {low high} pairs in microns.
proc row_bands {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set spans {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend spans [list [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
  set bands {}
  foreach span [lsort -real -index 0 $spans] {
    lassign $span low high
    if {[llength $bands] > 0 && $low <= [lindex $bands end 1] + 1e-3} {
      lset bands end 1 [expr {max($high, [lindex $bands end 1])}]
    } else {
      lappend bands $span
    }
  }
  return $bands
}

# Builds the feed of one partition clock pin from a clock's root net: a repeater in every band
# of rows that the way to the pin crosses, shared with the other feeds of the clock that pass,
# and a delay buffer and the last buffer on the row nearest the pin. The repeaters are kept in
# the array that repeaters_name names, by band. Returns the feed as a dict, for trimming.
proc build_partition_feed {iterm clock root_net root_location repeaters_name trunk_master last_master delay_master} {
  global row_height
  upvar $repeaters_name repeaters
  set name "[regsub -all {[^A-Za-z0-9_]+} [[$iterm getInst] getName] _]_${clock}_feed"
  lassign $root_location x0 y0
  lassign [iterm_centre $iterm] x1 y1
  set last_point [nearest_row_point $x1 $y1]
  set bands [row_bands]
  if {$y1 < $y0} {
    set bands [lreverse $bands]
  }
  set net $root_net
  foreach band $bands {
    lassign $band low high
    set entry [expr {$y1 < $y0 ? $high - $row_height : $low}]
    if {$high < min($y0, $y1) || $low > max($y0, $y1) || ($low <= $y0 && $y0 <= $high)} {
      continue
    }
    if {$low <= [lindex $last_point 1] && [lindex $last_point 1] <= $high} {
      break
    }
    set key "$clock [format %.2f $entry]"
    if {![info exists repeaters($key)]} {
      set index [array size repeaters]
      set out [feed_net "${clock}_feed_trunk_${index}_out"]
      place_buffer "${clock}_feed_trunk_$index" $trunk_master $net $out {*}[nearest_row_point $x0 $entry]
      set repeaters($key) $out
    }
    set net $repeaters($key)
  }
  set pin_net [feed_net "${name}_last_out"]
  place_buffer "${name}_last" $last_master $net $pin_net {*}$last_point
  $iterm connect $pin_net
  return [add_feed_delay [partition_feed $iterm $clock] $delay_master]
}

# The feed of a partition clock pin as it stands in the database.
proc partition_feed {iterm clock} {
  set block [ord::get_db_block]
  set name "[regsub -all {[^A-Za-z0-9_]+} [[$iterm getInst] getName] _]_${clock}_feed"
  set last [$block findInst "${name}_last"]
  set delays {}
  for {set index 0} {[$block findInst "${name}_delay_$index"] ne "NULL"} {incr index} {
    lappend delays [$block findInst "${name}_delay_$index"]
  }
  set box [$last getBBox]
  set dbu [$block getDbUnitsPerMicron]
  set location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
  return [dict create name $name pin $iterm clock $clock last $last delays $delays location $location]
}

# Partition clock feeds of the design, for the given clocks.
proc partition_feeds {clocks} {
  set feeds {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach clock $clocks {
      set iterm [$inst findITerm $clock]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        lappend feeds [partition_feed $iterm $clock]
      }
    }
  }
  return $feeds
}

# Adds a delay buffer in front of a feed's last buffer, beside it.
proc add_feed_delay {feed master} {
  set index [llength [dict get $feed delays]]
  set name "[dict get $feed name]_delay_$index"
  set out [feed_net "${name}_out"]
  set input [[dict get $feed last] findITerm A]
  set net [$input getNet]
  $input disconnect
  $input connect $out
  dict lappend feed delays [place_buffer $name $master $net $out {*}[dict get $feed location]]
  return $feed
}

proc remove_feed_delay {feed} {
  set delay [lindex [dict get $feed delays] end]
  set before [[$delay findITerm A] getNet]
  set after [[$delay findITerm Y] getNet]
  set input [[dict get $feed last] findITerm A]
  odb::dbInst_destroy $delay
  $input connect $before
  odb::dbNet_destroy $after
  dict set feed delays [lrange [dict get $feed delays] 0 end-1]
  return $feed
}

# Larger of the misses at the corners between a feed's pin arrival and its targets, and their
# mean, after the script in update has brought the parasitics up to date.
proc feed_miss {feed targets update} {
  uplevel #0 $update
  set iterm [dict get $feed pin]
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set worst 0.0
  set mean 0.0
  dict for {corner target} $targets {
    set miss [expr {[clock_pin_arrival $pin [dict get $feed clock] $corner] - $target}]
    set mean [expr {$mean + $miss / [dict size $targets]}]
    if {abs($miss) > abs($worst)} {
      set worst $miss
    }
  }
  return [list [expr {abs($worst)}] $mean]
}

# Trims a feed to its targets by corner: delay buffers in or out while that helps, then the size
# of the last buffer. The first delay buffer stays, so that a trim of a routed feed touches only
# the short nets beside its last buffer. Returns the feed.
proc trim_partition_feed {feed targets delay_master last_masters max_delays update} {
  lassign [feed_miss $feed $targets $update] miss mean
  while {$mean < 0 && [llength [dict get $feed delays]] < $max_delays} {
    set feed [add_feed_delay $feed $delay_master]
    lassign [feed_miss $feed $targets $update] new_miss mean
    if {$new_miss > $miss} {
      set feed [remove_feed_delay $feed]
      break
    }
    set miss $new_miss
  }
  while {$mean > 0 && [llength [dict get $feed delays]] > 1} {
    set feed [remove_feed_delay $feed]
    lassign [feed_miss $feed $targets $update] new_miss mean
    if {$new_miss > $miss} {
      set feed [add_feed_delay $feed $delay_master]
      break
    }
    set miss $new_miss
  }
  set last [dict get $feed last]
  set best [[$last getMaster] getName]
  foreach master $last_masters {
    $last swapMaster [[ord::get_db] findMaster $master]
    lassign [feed_miss $feed $targets $update] new_miss mean
    if {$new_miss < $miss} {
      set miss $new_miss
      set best $master
    }
  }
  $last swapMaster [[ord::get_db] findMaster $best]
  uplevel #0 $update
  return $feed
}

# Adds a delay buffer between a clock port and the root of its register tree, beside the root.
proc add_tree_delay {clock master} {
  set block [ord::get_db_block]
  set port_net [[$block findBTerm $clock] getNet]
  set roots {}
  foreach iterm [$port_net getITerms] {
    if {![string match *_feed_root [[$iterm getInst] getName]]} {
      lappend roots $iterm
    }
  }
  set index [count_cells "${clock}_tree_delay_*"]
  set out [feed_net "${clock}_tree_delay_${index}_out"]
  lassign [iterm_centre [lindex $roots 0]] x y
  foreach iterm $roots {
    $iterm disconnect
    $iterm connect $out
  }
  return [place_buffer "${clock}_tree_delay_$index" $master $port_net $out {*}[nearest_row_point $x $y]]
}

# Delay buffers go in front of the root of a clock's register tree until no feed of the clock
# is late on average, since a feed is no quicker than its wires. Returns their count.
proc wait_for_partition_feeds {clock feeds targets_command master most update} {
  while {[count_cells "${clock}_tree_delay_*"] < $most} {
    set late -inf
    foreach feed $feeds {
      if {[dict get $feed clock] eq $clock} {
        set late [expr {max($late, [lindex [feed_miss $feed [{*}$targets_command $feed] $update] 1])}]
      }
    }
    if {$late <= 0} {
      break
    }
    add_tree_delay $clock $master
  }
  return [count_cells "${clock}_tree_delay_*"]
}

# Balances every feed of the given clocks: the feeds are trimmed, the register trees wait for
# any feed that is still late, and the feeds are trimmed again if they did. Returns the feeds.
proc balance_partition_feeds {clocks targets_command feed_delay tree_delay last_masters most update} {
  set feeds {}
  foreach feed [partition_feeds $clocks] {
    lappend feeds [trim_partition_feed $feed [{*}$targets_command $feed] $feed_delay $last_masters $most $update]
  }
  set waited 0
  foreach clock $clocks {
    set before [count_cells "${clock}_tree_delay_*"]
    set after [wait_for_partition_feeds $clock $feeds $targets_command $tree_delay $most $update]
    puts "$clock tree delay buffers: $after"
    if {$after > $before} {
      set waited 1
    }
  }
  if {$waited} {
    set feeds [lmap feed $feeds {
      trim_partition_feed $feed [{*}$targets_command $feed] $feed_delay $last_masters $most $update
    }]
  }
  foreach feed $feeds {
    puts "[dict get $feed name]: [llength [dict get $feed delays]] delay buffers, last [[[dict get $feed last] getMaster] getName]"
  }
  return $feeds
}

# Nets of a clock's tree delays and of its port, whose wires a new tree delay leaves unfit.
proc tree_delay_nets {clock} {
  set block [ord::get_db_block]
  set nets [list [[$block findBTerm $clock] getNet]]
  foreach inst [$block getInsts] {
    if {[string match "${clock}_tree_delay_*" [$inst getName]]} {
      lappend nets [[$inst findITerm Y] getNet]
    }
  }
  return $nets
}

# Cells and nets of the feeds and of the tree delays, which repair leaves alone while kept.
proc partition_feed_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[regexp {_feed_|_tree_delay_} [$net getName]]} {
      lappend nets $net
    }
  }
  return $nets
}

proc keep_partition_feeds {keep} {
  foreach net [partition_feed_nets] {
    $net setDoNotTouch $keep
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {_feed_|_tree_delay_} [$inst getName]]} {
      $inst setDoNotTouch $keep
    }
  }
}

# Nets of a feed from its first delay buffer to its pin, whose wires a trim may leave unfit.
proc feed_tail_nets {feed} {
  set nets {}
  foreach inst [concat [dict get $feed delays] [list [dict get $feed last]]] {
    lappend nets [[$inst findITerm Y] getNet]
  }
  return $nets
}

# Legalizes the given cells alone: every other placed cell is locked meanwhile.
proc place_new_cells {cells} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $cells $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Point on the nearest placement row to x y, in microns, clamped into that row.
proc nearest_row_point {x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set best ""
  set best_distance inf
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_x [expr {min(max($x, [$box xMin] / double($dbu)), [$box xMax] / double($dbu) - 1.0)}]
    set row_y [expr {min(max($y, [$box yMin] / double($dbu)), [$box yMax] / double($dbu))}]
    set distance [expr {abs($row_x - $x) + abs($row_y - $y)}]
    if {$distance < $best_distance} {
      set best [list $row_x [expr {[$box yMin] / double($dbu)}]]
      set best_distance $distance
    }
  }
  return $best
}

# The point nearest to x and y (microns) where a cell of the given width (database units) fits
# on a row between the placed cells, or the nearest row point where no row has room.
proc free_row_point {x y width} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set taken [dict create]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED} || [[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set best ""
  set best_distance inf
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_y [$box yMin]
    set dy [expr {abs($row_y / double($dbu) - $y)}]
    if {$dy >= $best_distance} {
      continue
    }
    set site [[$row getSite] getWidth]
    set used {}
    if {[dict exists $taken $row_y]} {
      set used [lsort -integer -index 0 [dict get $taken $row_y]]
    }
    set start [$box xMin]
    foreach span [concat $used [list [list [$box xMax] [$box xMax]]]] {
      lassign $span from to
      if {$from - $start >= $width} {
        set want [expr {round($x * $dbu)}]
        set px [expr {min(max($want, $start), $from - $width)}]
        set px [expr {[$box xMin] + (($px - [$box xMin]) / $site) * $site}]
        if {$px >= $start && $px + $width <= $from} {
          set distance [expr {$dy + abs($px / double($dbu) - $x)}]
          if {$distance < $best_distance} {
            set best [list [expr {$px / double($dbu)}] [expr {$row_y / double($dbu)}]]
            set best_distance $distance
          }
        }
      }
      set start [expr {max($start, $to)}]
    }
  }
  if {$best eq ""} {
    return [nearest_row_point $x $y]
  }
  return $best
}

proc iterm_centre {iterm} {
  set box [$iterm getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# PARTITION OUTPUT BUFFERS
# Every partition output that drives top logic gets a buffer on the nearest row, where one lies
# within reach of the pin, so that the pin sees about the load that its view was timed for. The
# short net between them is kept from repair, which would otherwise take the buffer out again.
# Returns the buffers.
proc buffer_partition_outputs {master_name reach} {
  set block [ord::get_db_block]
  set buffers {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set instance [regsub -all {[^A-Za-z0-9_]+} [$inst getName] _]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL" || [$net isSpecial]} {
        continue
      }
      if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        continue
      }
      lassign [iterm_centre $iterm] x y
      lassign [nearest_row_point $x $y] row_x row_y
      if {abs($row_x - $x) + abs($row_y - $y) > $reach} {
        continue
      }
      set name "${instance}_[regsub -all {[^A-Za-z0-9_]+} [[$iterm getMTerm] getName] _]"
      set short [new_net "${name}_pin"]
      $iterm disconnect
      $iterm connect $short
      lappend buffers [place_buffer "${name}_buffer" $master_name $short $net $row_x $row_y]
      $short setDoNotTouch 1
    }
  }
  return $buffers
}

# Fences a box in microns for the given instances of those that stand in it, and returns them.
# Repair buffers behind them join the fence, and all other cells keep out.
proc fence_instances {name box insts} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [lmap value $box {expr {round($value * $dbu)}}] x0 y0 x1 y1
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region $name]
  set fenced {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      $group addInst $inst
      lappend fenced $inst
    }
  }
  return $fenced
}

# Arrival at each partition clock pin by corner, and the partition's registers against the
# top's mean, from the latency that partition_clock_latency gives.
proc append_partition_clock_figures {path_prefix clocks} {
  foreach clock $clocks {
    set means [register_mean_arrivals $clock]
    foreach inst [[ord::get_db_block] getInsts] {
      if {![[$inst getMaster] isBlock] || [$inst findITerm $clock] eq "NULL"} {
        continue
      }
      set pin [get_pins "[$inst getName]/$clock"]
      set slew [get_property $pin slew_max]
      dict for {corner mean} $means {
        set arrival [clock_pin_arrival $pin $clock $corner]
        set latency [partition_clock_latency [[$inst getMaster] getName] $clock $corner $slew]
        append_figure $path_prefix pin_${clock}_[$inst getName]_${corner}_ps [format %.1f $arrival]
        append_figure $path_prefix offset_${clock}_[$inst getName]_${corner}_ps [format %.1f [expr {$arrival + $latency - $mean}]]
      }
    }
  }
}

# A buffer on the row nearest the pin of every input port that matches, for ports whose first
# repeater would otherwise stand far from the die's edge. Returns the buffers.
proc buffer_inputs_at_pins {pattern master_name} {
  set block [ord::get_db_block]
  set buffers {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {![string match $pattern [$bterm getName]] || [$bterm getIoType] ne "INPUT" || $net eq "NULL"} {
      continue
    }
    set plain [regsub -all {[^A-Za-z0-9_]+} [$bterm getName] _]
    set inner [new_net "${plain}_inner"]
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $inner
    }
    lappend buffers [place_buffer "${plain}_pin_buffer" $master_name $net $inner {*}[nearest_row_point {*}[bterm_location $bterm]]]
  }
  return $buffers
}
