# MACRO CLOCK PINS
# Clock pins of the memories leave the core clock before the tree is built, and hang on the
# register tree afterwards, so that they see about the registers' latency. The tree builder
# would put them on a macro tree of their own, clocked well before the registers, and their
# 50 ps input hold would then take hold buffers at every input.

# Detaches the memories' clock pins from the clock, and returns each with the clock port that
# fed it. A falling-edge write clock gets an inverter of its own beside each macro, whose input
# is detached in its place.
proc detach_macro_clocks {inverter_master} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set detached {}
  set old_inverters {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [lsearch -exact {clk rclk wclk} [[$iterm getMTerm] getName]] < 0} {
        continue
      }
      set port [clock_port_of $net]
      if {$port eq ""} {
        error "[$inst getName]/[[$iterm getMTerm] getName] is not reached from a clock port"
      }
      set driver [$net getFirstOutput]
      if {$driver ne "NULL" && [string match INV* [[[$driver getInst] getMaster] getName]]} {
        lappend old_inverters [$driver getInst]
        set box [$iterm getBBox]
        set name "[regsub -all {[^A-Za-z0-9_]+} [$inst getName] _]_clock_inverter"
        set inverter [odb::dbInst_create $block [[ord::get_db] findMaster $inverter_master] $name]
        set inverted [odb::dbNet_create $block "${name}_out"]
        $iterm disconnect
        $iterm connect $inverted
        [$inverter findITerm Y] connect $inverted
        $inverter setLocation [$box xMin] [$box yMin]
        $inverter setPlacementStatus PLACED
        lappend detached [list [$inverter findITerm A] $port]
      } else {
        $iterm disconnect
        lappend detached [list $iterm $port]
      }
    }
  }
  foreach inverter [lsort -unique $old_inverters] {
    set output [$inverter findITerm Y]
    set net [$output getNet]
    odb::dbInst_destroy $inverter
    if {$net ne "NULL" && [llength [$net getITerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
  return $detached
}

# The clock port that reaches a net through buffers and inverters alone, or "" for none.
proc clock_port_of {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [[lindex $bterms 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Leaf nets of the tree that drive registers and pass no clock gate, with their drivers' places
# and their clock ports.
proc register_leaf_nets {} {
  set block [ord::get_db_block]
  set leaves {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set registers 0
    foreach iterm [$net getITerms] {
      if {[string match SDF* [[[$iterm getInst] getMaster] getName]]} {
        incr registers
      }
    }
    set port [clock_port_of $net]
    if {$registers == 0 || $port eq ""} {
      continue
    }
    lassign [[$driver getInst] getLocation] x y
    lappend leaves [list $net $x $y $port]
  }
  return $leaves
}

# Net of the tree a given number of levels above a leaf net, no further than the root.
proc tree_net_above {net levels} {
  for {set level 0} {$level < $levels} {incr level} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [llength [$net getBTerms]] > 0} {
      break
    }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return $net
}

# Connects each detached pin to the nearest register leaf net of its own clock. A pin named in advance is fed
# from that many levels above the leaf through a buffer placed at the pin, so that its macro is
# clocked ahead of the registers that drive it.
proc hang_on_register_tree {pins advance buffer_master} {
  set block [ord::get_db_block]
  set leaves [register_leaf_nets]
  if {[llength $leaves] == 0} {
    error "no register leaf nets"
  }
  set buffers 0
  foreach pin $pins {
    lassign $pin iterm port
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      set box [$iterm getBBox]
    } else {
      set box [$inst getBBox]
    }
    set x [$box xMin]
    set y [$box yMin]
    set best ""
    set best_distance inf
    foreach leaf $leaves {
      lassign $leaf net leaf_x leaf_y leaf_port
      if {$leaf_port ne $port} {
        continue
      }
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      error "no register leaf net of $port for [$inst getName]"
    }
    set pin_name [[$iterm getMTerm] getName]
    if {![dict exists $advance $pin_name] || [dict get $advance $pin_name] == 0} {
      $iterm connect $best
      continue
    }
    set source [tree_net_above $best [dict get $advance $pin_name]]
    # Plain characters only: a bracket in a new name is written unescaped and no longer matches
    # the parasitics that sign-off extracts.
    set name "[regsub -all {[^A-Za-z0-9_]+} [$inst getName] _]_${pin_name}_buffer"
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_master] $name]
    set net [odb::dbNet_create $block "${name}_out"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr buffers
  }
  return $buffers
}

# Cells of the design whose names start with a prefix.
proc count_cells {pattern} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]]} {
      incr count
    }
  }
  return $count
}

# Keeps the buffer or inverter at each port from later repairs, and returns how many. Setup repair
# at global route once removed an input's buffer on a critical path and left the port on bare
# logic.
proc keep_port_buffers {} {
  set kept 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$bterm getName] in {core_clk ring_clk}} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
        [$iterm getInst] setDoNotTouch 1
        incr kept
      }
    }
  }
  return $kept
}
