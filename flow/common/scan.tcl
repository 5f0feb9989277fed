# Swaps every flip-flop for its scan twin, with the scan enable on SE and the scan input left
# open until the chains are stitched after placement. Returns the number of flops swapped.
proc swap_scan_flops {scan_enable} {
  global scan_twins
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [$block findNet $scan_enable]
  if {$enable_net eq "NULL"} {
    error "no scan enable net $scan_enable"
  }
  set count 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^([A-Z]+x[0-9]+)(_ASAP7_75t_[A-Z]+)$} $master_name -> base flavor]} {
      continue
    }
    if {![dict exists $scan_twins $base]} {
      continue
    }
    set twin [$db findMaster [dict get $scan_twins $base]$flavor]
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$iterm isSpecial]} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set new [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
      [$new findITerm $pin] connect $net
    }
    [$new findITerm SE] connect $enable_net
    incr count
  }
  return $count
}

# CHAIN STITCHING
set scan_port_buffer BUFx2_ASAP7_75t_R

# Clock port that reaches a flop's clock pin, through buffers, inverters and clock gates.
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set input "NULL"
    foreach candidate {CLK A} {
      set input [$inst findITerm $candidate]
      if {$input ne "NULL"} {
        break
      }
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Location of an instance's centre in microns.
proc inst_centre {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Serpentine order of flops over an even number of strips of equal count, from the west edge
# and back to it, so that both chain ends lie near the west scan pins.
proc serpentine_order {insts} {
  set count [llength $insts]
  if {$count == 0} {
    return {}
  }
  set points {}
  foreach inst $insts {
    lassign [inst_centre $inst] x y
    lappend points [list $inst $x $y]
  }
  set points [lsort -real -index 2 $points]
  set strips [expr {max(2, 2 * int(round(sqrt($count / 200.0))))}]
  set per_strip [expr {int(ceil($count / double($strips)))}]
  set order {}
  for {set s 0} {$s < $strips} {incr s} {
    set strip [lrange $points [expr {$s * $per_strip}] [expr {($s + 1) * $per_strip - 1}]]
    if {$s % 2 == 0} {
      set strip [lsort -real -increasing -index 1 $strip]
    } else {
      set strip [lsort -real -decreasing -index 1 $strip]
    }
    foreach point $strip {
      lappend order [lindex $point 0]
    }
  }
  return $order
}

# A synchronizer's second stage follows its first in the chain, so that no chain ends on a
# first stage and its output reaches nothing but the second stage.
proc pair_synchronizers {chains} {
  set position {}
  foreach chain [dict keys $chains] {
    foreach inst [dict get $chains $chain] {
      dict set position [$inst getName] $chain
    }
  }
  set block [ord::get_db_block]
  dict for {name chain} $position {
    if {![regexp {^(.*_sync)\\\[0\\\](.*)$} $name -> stem tail]} {
      continue
    }
    set second_name "${stem}\\\[1\\\]$tail"
    if {![dict exists $position $second_name]} {
      error "no second stage for $name"
    }
    set first [$block findInst $name]
    set second [$block findInst $second_name]
    set second_chain [dict get $position $second_name]
    set list [dict get $chains $second_chain]
    set list [lreplace $list [lsearch -exact $list $second] [lsearch -exact $list $second]]
    dict set chains $second_chain $list
    set list [dict get $chains $chain]
    set list [linsert $list [expr {[lsearch -exact $list $first] + 1}] $second]
    dict set chains $chain $list
    dict set position $second_name $chain
  }
  return $chains
}

# Core flops in three chains cut from one serpentine over bands of equal count, ring flops in
# chain 3. Returns a dict from chain number to its ordered flops.
proc order_chains {core_clock ring_clock core_chains} {
  set block [ord::get_db_block]
  set core {}
  set ring {}
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
      continue
    }
    set root [clock_root [$inst findITerm CLK]]
    if {$root eq $core_clock} {
      lappend core $inst
    } elseif {$root eq $ring_clock} {
      lappend ring $inst
    } else {
      error "[$inst getName] has no clock port of a chain ($root)"
    }
  }

  # Bands by height, each with its own serpentine.
  set points {}
  foreach inst $core {
    lappend points [list $inst [lindex [inst_centre $inst] 1]]
  }
  set points [lsort -real -index 1 $points]
  set per_chain [expr {int(ceil([llength $points] / double($core_chains)))}]
  set chains {}
  for {set c 0} {$c < $core_chains} {incr c} {
    set band {}
    foreach point [lrange $points [expr {$c * $per_chain}] [expr {($c + 1) * $per_chain - 1}]] {
      lappend band [lindex $point 0]
    }
    dict set chains $c [serpentine_order $band]
  }
  dict set chains $core_chains [serpentine_order $ring]
  return [pair_synchronizers $chains]
}

proc new_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

# Output net of a flop, made if the flop drives nothing yet.
proc flop_output {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [new_net "[$inst getName]_scan_out"]
    $iterm connect $net
  }
  return $net
}

# A buffer placed at an instance or pin location, between two nets.
proc place_buffer {name master_name from_net to_net x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  [$inst findITerm A] connect $from_net
  [$inst findITerm Y] connect $to_net
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc bterm_location {bterm} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$bterm getBBox]
  return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}

# Connects the flops from head_net on, and the last flop's output to tail_iterm.
proc stitch_chain {flops head_net tail_iterm} {
  set net $head_net
  foreach inst $flops {
    [$inst findITerm SI] connect $net
    set net [flop_output $inst]
  }
  $tail_iterm disconnect
  $tail_iterm connect $net
}

# Net that enters a chain of this level at its scan input port, behind a port buffer.
proc scan_input_net {chain} {
  global scan_port_buffer
  set block [ord::get_db_block]
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  set port_net [$bterm getNet]
  if {$port_net eq "NULL"} {
    set port_net [new_net "scan_in\[$chain\]"]
    $bterm connect $port_net
  }
  lassign [bterm_location $bterm] x y
  set net [new_net "scan_head_$chain"]
  place_buffer "scan_in_buffer_$chain" $scan_port_buffer $port_net $net $x $y
  return $net
}

# Input pin that drives the scan output port, given a buffer there, with the net that now feeds
# it. The partitions tie the port low through a buffer in their netlist.
proc scan_output_tail {chain} {
  global scan_port_buffer
  set block [ord::get_db_block]
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set net [$bterm getNet]
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set input [[$driver getInst] findITerm A]
    return [list $input [$input getNet]]
  }
  # No buffer yet: the cells leave the port's net for an inner one, and a new buffer drives the port.
  set inner [new_net "scan_out_${chain}_inner"]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $inner
  }
  lassign [bterm_location $bterm] x y
  set buffer [place_buffer "scan_out_buffer_$chain" $scan_port_buffer $inner $net $x $y]
  set input [$buffer findITerm A]
  $input disconnect
  return [list $input $inner]
}

# Drops a tie cell that drives nothing after stitching.
proc remove_idle_ties {} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} {
      continue
    }
    set output [lindex [$inst getITerms] 0]
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set output $iterm
      }
    }
    set net [$output getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] <= 1 && [llength [$net getBTerms]] == 0} {
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
    }
  }
}

# Chain list for the flush simulation: a line "chain length inversions" per chain, then its
# flops from scan input to scan output. Every scan flop inverts, since it has only QN.
proc write_chain_file {path chains {prefix ""}} {
  set out [open $path w]
  dict for {chain flops} $chains {
    puts $out "$chain [llength $flops] [llength $flops]"
    foreach name $flops {
      puts $out "$prefix[string map {\\ ""} $name]"
    }
  }
  close $out
}

# Reads a chain file back as a dict from chain number to flop names.
proc read_chain_file {path} {
  set chains {}
  set in [open $path]
  while {[gets $in line] >= 0} {
    lassign $line chain length inversions
    set names {}
    for {set i 0} {$i < $length} {incr i} {
      gets $in name
      lappend names $name
    }
    dict set chains $chain $names
  }
  close $in
  return $chains
}

# PORT BUFFERS
# A buffer between every switching port and the cells or partition pins behind it, where repair
# left neither a buffer nor an inverter. Clock ports are left as they are. Each buffer goes
# beside the pin it serves: at the die's pins, a thousand of them crowded the slice's pin
# channels on the south edge.
proc buffer_bare_ports {master_name skip} {
  set block [ord::get_db_block]
  set count 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    if {$net eq "NULL" || [lsearch -exact $skip $name] >= 0 || [$net isSpecial]} {
      continue
    }
    set bare 0
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {![regexp {^(BUF|INV)} [$master getName]]} {
        set bare 1
      }
    }
    if {!$bare} {
      continue
    }
    set anchor [[lindex [$net getITerms] 0] getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set x [expr {[$anchor xMin] / double($dbu)}]
    set y [expr {[$anchor yMin] / double($dbu)}]
    # The port keeps its own net and name, and the cells move to the inner net. Moved the other
    # way, a net named like the port but apart from it became a second driver of the port in the
    # written netlist, and a loop where the port also fed back inside.
    # Plain characters only: a bracket in a new name is written unescaped and no longer matches
    # the parasitics that sign-off extracts.
    set plain [regsub -all {[^A-Za-z0-9_]+} $name _]
    set inner [new_net "${plain}_inner"]
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $inner
    }
    if {[$bterm getIoType] eq "INPUT"} {
      place_buffer "${plain}_port_buffer" $master_name $net $inner $x $y
    } else {
      place_buffer "${plain}_port_buffer" $master_name $inner $net $x $y
    }
    incr count
  }
  return $count
}
