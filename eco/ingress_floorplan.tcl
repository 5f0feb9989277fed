set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/ingress/setup.tcl
source $root/eco/plane.tcl
set base_dir $::env(BASE_DIR)

# The base floorplan holds the synthesized netlist with its scan flops, and the pins.
read_kit SS
read_db $base_dir/floorplan.odb
set block [ord::get_db_block]

# EAST PINS
# Ring out keeps its heights and moves west with the edge. North, south and west pins stay.
puts "east pins moved: [llength [move_east_pins $narrow_ingress_cut]]"

# TAPS, ROWS, TRACKS AND GRID
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tap_cell} {
    odb::dbInst_destroy $inst
  }
}
foreach row [$block getRows] {
  odb::dbRow_destroy $row
}
foreach grid [$block getTrackGrids] {
  odb::dbTrackGrid_destroy $grid
}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
  }
}

# DIE AND ROWS
set die_width $narrow_ingress_width
initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_inset $row_height [expr {$die_width - $core_inset}] [expr {$die_height - $row_height}]]
source $platform_dir/openRoad/make_tracks.tcl
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

# POWER
source $root/flow/ingress/pdn.tcl

write_db $build_dir/floorplan.odb
write_def $build_dir/floorplan.def
