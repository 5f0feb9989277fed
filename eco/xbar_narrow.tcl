set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/xbar/setup.tcl
source $root/eco/plane.tcl
set base_dir $::env(BASE_DIR)

# BASE LAYOUT
# The routed top is read from its DEF, with the narrowed ingress partition's abstract in place of
# the base one under the same master name. The slices' abstracts are the base's.
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach {module level} $partitions {
  read_lef [file join [file dirname $build_dir] $level views $module.lef]
}
read_def $base_dir/final.def
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file delete $build_dir/route_eco.figures

# KEPT NETS AND CELLS
# A DEF carries no keep marks, so they are set again as the base's stages set them: on the
# clock feeds and the short nets from partition outputs to their buffers.
keep_partition_feeds 1
set kept_nets 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set instance [regsub -all {[^A-Za-z0-9_]+} [$inst getName] _]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set pin [regsub -all {[^A-Za-z0-9_]+} [[$iterm getMTerm] getName] _]
    if {$net ne "NULL" && [$iterm isOutputSignal] && [$net getName] eq "${instance}_${pin}_pin"} {
      $net setDoNotTouch 1
      incr kept_nets
    }
  }
}
puts "kept partition output nets: $kept_nets"

set die_high [expr {round($narrow_plane_width * $dbu)}]
set die_top [[$block getDieArea] yMax]

# Rows keep to the base's site grid, so the core ends on the last whole site inside the margin.
set site_step [expr {round($site_width * $dbu)}]
set core_low [[$block getCoreArea] xMin]
set core_high [expr {$core_low + ($die_high - round($core_inset * $dbu) - $core_low) / $site_step * $site_step}]

# EAST PINS
set moved_pins [move_east_pins $narrow_cut]
puts "east pins moved: [llength $moved_pins]"

# NETS TO REROUTE
# Those of the moved pins, those on the ingress partition's east pins, which moved with its
# edge, and every net with wire past the new edge.
set reroute [dict create]
foreach name $moved_pins {
  dict set reroute [[[$block findBTerm $name] getNet] getName] 1
}
set ingress [$block findInst u_ingress]
set ingress_width_dbu [[$ingress getMaster] getWidth]
foreach iterm [$ingress getITerms] {
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net isSpecial]} {
    continue
  }
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box xMax] >= $ingress_width_dbu} {
        dict set reroute [$net getName] 1
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  set box [[$net getWire] getBBox]
  if {$box ne "NULL" && [$box xMax] > $die_high} {
    dict set reroute [$net getName] 1
  }
}
puts "nets to reroute: [dict size $reroute]"

# CELLS AND ROWS PAST THE CORE
# The ring-out column ends inside the new core, so none are expected.
set removed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [[$inst getBBox] xMax] <= $core_high} {
    continue
  }
  if {![[$inst getMaster] isFiller] && [[$inst getMaster] getType] ni {CORE_WELLTAP ENDCAP}} {
    error "cell [$inst getName] lies past the narrowed core"
  }
  odb::dbInst_destroy $inst
  incr removed
}
puts "fill and taps removed past the core: $removed"
set cut_rows 0
foreach row [$block getRows] {
  if {[[$row getBBox] xMax] > $core_high} {
    odb::dbRow_destroy $row
    incr cut_rows
  }
}
puts "rows removed past the core: $cut_rows"

# SUPPLY SHAPES
# Shapes past the new edge go. A horizontal strap that crosses it is cut back to the core, as
# the grid generator ends straps, and a vertical one that crosses it goes whole. The vias from
# the top's columns to the ingress partition's supply pins go where the narrowed partition has
# no pin under them.
set ingress_box [$ingress getBBox]
set shapes_removed 0
set straps_cut 0
set supply_pins 0
foreach name {VDD VSS} {
  set net [$block findNet $name]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set past [expr {[$box xMax] > $die_high}]
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        set over_ingress [expr {[$box xMin] >= [$ingress_box xMax] && [$box xMin] < [$ingress_box xMax] + round($narrow_ingress_cut * $dbu)
          && [$box yMin] >= [$ingress_box yMin] && [$box yMax] <= [$ingress_box yMax]}]
        if {$past || ($over_ingress && [[$via getBottomLayer] getName] eq "M6")} {
          odb::dbSBox_destroy $box
          incr shapes_removed
        }
        continue
      }
      if {!$past} {
        continue
      }
      if {[$box xMin] < $core_high && [$box getDX] > [$box getDY]} {
        odb::dbSBox_create $swire [$box getTechLayer] [$box xMin] [$box yMin] $core_high [$box yMax] \
          [$box getWireShapeType]
        incr straps_cut
      } else {
        incr shapes_removed
      }
      odb::dbSBox_destroy $box
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box xMax] > $die_high} {
          odb::dbBox_destroy $box
          incr supply_pins
        }
      }
    }
  }
}
puts "supply shapes removed: $shapes_removed, straps cut back: $straps_cut, supply pins removed: $supply_pins"

# CHIP TRACK OBSTRUCTIONS
set obstructions 0
foreach obstruction [$block getObstructions] {
  if {[[$obstruction getBBox] xMax] > $die_high} {
    odb::dbObstruction_destroy $obstruction
    incr obstructions
  }
}
puts "obstructions removed: $obstructions"

# DIE, CORE AND TRACKS
$block setDieArea [odb::new_Rect 0 0 $die_high $die_top]
set core [$block getCoreArea]
$block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] $core_high [$core yMax]]
foreach grid [$block getTrackGrids] {
  odb::dbTrackGrid_destroy $grid
}
source $platform_dir/openRoad/make_tracks.tcl
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# REROUTE
# The clock feeds keep to their layers, as in the base's routing.
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
keep_nets_on_layers [lmap net [partition_feed_nets] {$net getName}] $feed_layers

# A DEF carries no layer rules, and detailed routing takes more nets than those above. The clock
# nets of the ring-out column keep to M6 and M7 as in the base's routing: routed again without
# the rule, the last ring repeater's clock reached 66.6 ps of slew at TT (runs/19).
set ring_column_clock_nets {}
foreach inst [$block getInsts] {
  if {[string match u_ring_repeater5.* [$inst getName]] && [[$inst getMaster] isSequential]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isClocked] && [$iterm getNet] ne "NULL"} {
        lappend ring_column_clock_nets [[$iterm getNet] getName]
      }
    }
  }
}
keep_nets_on_layers [lsort -unique $ring_column_clock_nets] $west_edge_layers
global_route -start_incremental
foreach name [dict keys $reroute] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental {*}$route_congestion_option
detailed_route -output_drc $build_dir/route.drc.rpt -bottom_routing_layer $route_bottom_layer \
  -top_routing_layer $route_top_layer {*}[route_time_limit $route_time_limit]
check_antennas
check_routes $build_dir/route.drc.rpt
append_figure $build_dir/route_eco nets_rerouted [dict size $reroute]
append_figure $build_dir/route_eco router_violations [count_violations $build_dir/route.drc.rpt]

write_db $build_dir/route.odb
write_def $build_dir/route.def
