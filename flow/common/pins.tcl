# Bit names of a bus from lsb up to msb.
proc bus_bits {name msb {lsb 0}} {
  set names {}
  for {set i $lsb} {$i <= $msb} {incr i} {
    lappend names "$name\[$i\]"
  }
  return $names
}

# Places pins in the given order, evenly spread over a stretch of one edge of the die.
# South and north pins go west to east, west and east pins south to north.
proc place_edge_pins {edge layer from to pins} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  set x_high [expr {[$die xMax] / double($dbu)}]
  set y_high [expr {[$die yMax] / double($dbu)}]
  set count [llength $pins]
  if {$count == 0} {
    return
  }
  set step [expr {($to - $from) / double($count)}]
  set position [expr {$from + $step / 2.0}]
  foreach pin $pins {
    if {[$block findBTerm $pin] eq "NULL"} {
      error "no port $pin"
    }
    switch $edge {
      south { set location [list $position 0] }
      north { set location [list $position $y_high] }
      west { set location [list 0 $position] }
      east { set location [list $x_high $position] }
    }
    place_pin -pin_name $pin -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}
