set level $::env(CHECK_LEVEL)
set design_file $::env(CHECK_DESIGN)
set mode $::env(CHECK_MODE)
set root [file dirname [file dirname [file normalize [info script]]]]

set ::env(BUILD_DIR) [file join [file dirname [file dirname $design_file]] $level]
set ::env(SDC_FILE) $::env(CHECK_SDC)
source $root/flow/$level/setup.tcl
set ::env(SIGNOFF_MODE) $mode

read_kit SS
read_db $design_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set failures {}
proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL: $message"
}
proc um {value} {
  global dbu
  return [format %.4f [expr {$value / double($dbu)}]]
}

# NAMES THAT MATCH NOTHING
# The timer only warns about a query of the constraints that finds nothing, so each query is
# wrapped here and an empty answer fails the check.
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command unchecked_$command
  proc $command {args} [string map [list COMMAND $command] {
    set found [unchecked_COMMAND {*}$args]
    if {[llength $found] == 0 && "-quiet" ni $args} {
      fail "constraint: COMMAND $args matches nothing"
    }
    return $found
  }]
}
read_sdc $sdc_file

# UNCONSTRAINED ENDPOINTS
# Scan inputs stay open until the chains are stitched after placement, so an open SI pin of a
# scan flop is counted apart.
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set lines [split [sta::redirect_string_end] "\n"]
set unstitched 0
foreach line $lines {
  set name [string trim $line]
  if {$name eq "" || [string match "Warning*" $name]} {
    continue
  }
  set pin [unchecked_get_pins -quiet $name]
  if {[llength $pin] == 1 && [$pin net] eq "NULL" && [get_name [$pin port]] eq "SI"} {
    incr unstitched
    continue
  }
  fail "unconstrained endpoint $name in mode $mode"
}
puts "open scan inputs: $unstitched"

# MACROS
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
# Every signal pin of a macro must lie on a track of its layer.
set track_cache [dict create]
proc track_positions {layer} {
  global block track_cache
  set name [$layer getName]
  if {![dict exists $track_cache $name]} {
    set positions [dict create]
    set grid [$block findTrackGrid $layer]
    if {$grid ne "NULL"} {
      set values [expr {[$layer getDirection] eq "HORIZONTAL" ? [$grid getGridY] : [$grid getGridX]}]
      foreach value $values {
        dict set positions $value 1
      }
    }
    dict set track_cache $name $positions
  }
  return [dict get $track_cache $name]
}
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro [$inst getName] at [um [$box xMin]] [um [$box yMin]] is outside the core"
  }
  foreach value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
    if {$value % $grid != 0} {
      fail "macro [$inst getName] at [um [$box xMin]] [um [$box yMin]] is off the manufacturing grid"
      break
    }
  }
  foreach iterm [$inst getITerms] {
    set pins [[$iterm getMTerm] getMPins]
    if {[$iterm getSigType] in {POWER GROUND} || [llength $pins] == 0} {
      continue
    }
    set layer [[lindex [[lindex $pins 0] getGeometry] 0] getTechLayer]
    set tracks [track_positions $layer]
    set pin_box [$iterm getBBox]
    if {[$layer getDirection] eq "HORIZONTAL"} {
      set centre [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    } else {
      set centre [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    }
    if {![dict exists $tracks $centre]} {
      fail "macro [$inst getName] at [um [$box xMin]] [um [$box yMin]] is off the track grid: [[$iterm getMTerm] getName] at [um $centre]"
      break
    }
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "macro [[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
    }
  }
}
puts "macros: [llength $macros]"

# SUPPLIES
set supply_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      continue
    }
    incr supply_pins
    if {[$iterm getNet] eq "NULL"} {
      fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a net"
    }
  }
}
puts "supply pins: $supply_pins"
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    fail "supply net $net: $message"
  }
}

if {[llength $failures] > 0} {
  puts "placed check of $level in mode $mode: [llength $failures] failures"
  exit 1
}
puts "placed check of $level in mode $mode: pass"
exit 0
