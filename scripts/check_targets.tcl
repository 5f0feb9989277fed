set level $::env(CHECK_LEVEL)
set design_file $::env(CHECK_DESIGN)
set root [file dirname [file dirname [file normalize [info script]]]]

# A level of the narrowed revision is built by its base level's scripts, in a folder of its own.
set base_levels [dict create ingress_narrow ingress xbar_narrow xbar]
set flow_level $level
set build_level $level
if {[dict exists $base_levels $level]} {
  set flow_level [dict get $base_levels $level]
  set build_level [file join narrow $flow_level]
}
set ::env(BUILD_DIR) [file join $root build $build_level]
set ::env(SDC_FILE) [file join $root constraints $flow_level.sdc]
source $root/flow/$flow_level/setup.tcl

# TARGETS
# The specification sets utilization on the routed design but gives no tolerance, so a figure
# within 2 points of its target passes.
set utilization_target [dict create slice 46.0 ingress 48.0]
set utilization_margin 2.0
# The narrowed ingress strip may be filled up to this.
set utilization_limit [dict create ingress_narrow 54.0]
set max_slvt_pct 35.0
set corners {slow fast}

# Edge of every signal port, first match wins.
set common_edges {
  core_clk west core_rst_n west ring_clk west ring_rst_n west time_now* west
  ring_in_* west scan_* west ring_out_* east
}
set level_edges [dict create \
  slice {bus_* south dep_* south row_part_occ* south row_total_occ* south col_occ_count* south egr_* north} \
  ingress {ing_* south bus_* north dep_* north row_total_occ* north col_occ_count* north} \
  xbar {ing_* south egr_* north}]

# DESIGN
read_kit_corners $corners
if {$flow_level eq "xbar"} {
  read_partitions $corners
}
read_db $design_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set failures {}
proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL: $message"
}

# UTILIZATION AND THRESHOLD FLAVORS
# Fill and decap are spacers and stay out of both figures. Taps count towards the area but not
# as cells of a flavor.
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set macro_area 0.0
set cell_area 0.0
set cells 0
set slvt_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[$master isFiller]} {
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[$master getType] in {CORE_WELLTAP ENDCAP}} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt_cells
  }
}
set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
set slvt_pct [expr {100.0 * $slvt_cells / max($cells, 1)}]
puts [format "utilization %.2f %%: %.1f um2 of cells over %.1f um2 of core less %.1f um2 of macros" \
  $utilization $cell_area $core_area $macro_area]
puts [format "SLVT %.2f %%: %d of %d cells" $slvt_pct $slvt_cells $cells]

if {[dict exists $utilization_target $level]} {
  set target [dict get $utilization_target $level]
  if {abs($utilization - $target) > $utilization_margin} {
    fail [format "utilization %.2f %% is more than %.1f points from the target of %.1f %%" \
      $utilization $utilization_margin $target]
  }
}
if {[dict exists $utilization_limit $level] && $utilization > [dict get $utilization_limit $level]} {
  fail [format "utilization %.2f %% is over the limit of %.1f %%" $utilization [dict get $utilization_limit $level]]
}
if {$slvt_pct > $max_slvt_pct} {
  fail [format "SLVT cells are %.2f %% of the cells, over %.1f %%" $slvt_pct $max_slvt_pct]
}

# PIN EDGES
set die [$block getDieArea]
set edges [concat $common_edges [dict get $level_edges $flow_level]]
set checked 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set wanted ""
  foreach {pattern edge} $edges {
    if {[string match $pattern $name]} {
      set wanted $edge
      break
    }
  }
  if {$wanted eq ""} {
    fail "port $name has no edge in the interface"
    continue
  }
  set found {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box yMin] <= [$die yMin]} {
        lappend found south
      } elseif {[$box yMax] >= [$die yMax]} {
        lappend found north
      } elseif {[$box xMin] <= [$die xMin]} {
        lappend found west
      } elseif {[$box xMax] >= [$die xMax]} {
        lappend found east
      } else {
        lappend found inside
      }
    }
  }
  if {[llength $found] == 0} {
    fail "port $name has no pin shape"
  } elseif {[lsort -unique $found] ne [list $wanted]} {
    fail "port $name is on the [join [lsort -unique $found] {, }] edge, not $wanted"
  }
  incr checked
}
puts "pin edges: $checked ports checked"

# CLOCK ARRIVAL AT PORT REGISTERS
# The registers that sample a data input or launch a data output, against every register of
# the same clock, at each corner of the routed layout. Sign-off holds the partitions' port
# registers to its own skew bar, so these figures are reported only.
set ::clock_tree_built 1
read_sdc $sdc_file
source $platform_dir/setRC.tcl
extract_parasitics {*}$::env(TIMING_EXTRACT_OPTIONS) -ext_model_file $platform_dir/rcx_patterns.rules

# Registers reached from a port through buffers and logic, forward from an input or back from
# an output. Partitions at the top end the walk.
proc is_register {master} {
  return [regexp {^(SDF|DFF|DHL|DLL)} [$master getName]]
}

proc port_registers {bterm} {
  set forward [expr {[$bterm getIoType] eq "INPUT"}]
  set found {}
  set seen [dict create]
  set nets [list [$bterm getNet]]
  for {set depth 0} {$depth < 24 && [llength $nets] > 0} {incr depth} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        if {$forward != [$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[is_register $master]} {
          lappend found [string map {\\ ""} [$inst getName]]
        } elseif {![$master isBlock]} {
          foreach other [$inst getITerms] {
            if {$forward ? [$other isOutputSignal] : [$other isInputSignal]} {
              lappend next [$other getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  return $found
}

set port_registers [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND CLOCK} || [string match scan_* $name] ||
      $name in {core_clk ring_clk core_rst_n ring_rst_n}} {
    continue
  }
  foreach inst_name [port_registers $bterm] {
    dict set port_registers $inst_name 1
  }
}
puts "port registers: [dict size $port_registers]"

foreach clock {core_clk ring_clk} {
  dict for {corner pins} [::clock_arrival::sinks $clock] {
    set all_times [dict values $pins]
    set port_times {}
    dict for {pin time} $pins {
      if {[dict exists $port_registers [get_full_name [$pin instance]]]} {
        lappend port_times $time
      }
    }
    set all_mean [expr {[tcl::mathop::+ {*}$all_times] / [llength $all_times]}]
    if {[llength $port_times] == 0} {
      puts [format "%s %s: no port registers, %d registers at a mean of %.1f ps" \
        $clock $corner [llength $all_times] $all_mean]
      continue
    }
    set low [tcl::mathfunc::min {*}$port_times]
    set high [tcl::mathfunc::max {*}$port_times]
    set mean [expr {[tcl::mathop::+ {*}$port_times] / [llength $port_times]}]
    puts [format "%s %s: %d port registers at %.1f to %.1f ps (spread %.1f ps, mean %.1f ps), %d registers at a mean of %.1f ps" \
      $clock $corner [llength $port_times] $low $high [expr {$high - $low}] $mean [llength $all_times] $all_mean]
  }
}

if {[llength $failures] > 0} {
  puts "target check of $level: [llength $failures] failures"
  exit 1
}
puts "target check of $level: pass"
exit 0
