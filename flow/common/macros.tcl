# Instances of one master, by query on the database.
proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return $found
}

# Index of a generate block in a flattened instance name, such as 5 for g_bank[5].u_bank.u_ram.
proc generate_index {inst block_name} {
  set name [string map {\\ ""} [$inst getName]]
  if {![regexp "${block_name}\\\[(\[0-9\]+)\\\]" $name -> index]} {
    error "no index of $block_name in $name"
  }
  return $index
}

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-9) * $grid}]
}

# Places a macro with its lower left corner at x y after orientation, on the site and row grid.
proc place_macro_at {inst x y orientation} {
  global site_width row_height
  place_macro -macro_name [$inst getName] -orientation $orientation \
    -location [list [snap_down $x $site_width] [snap_down $y $row_height]]
  $inst setPlacementStatus FIRM
}
