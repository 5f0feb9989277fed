# NARROWED PLANE
# The cut is 134 steps of 0.144 um, the common pitch of the M3, M4 and M5 tracks, so that the
# moved east pins keep their place against the vertical tracks. It is 6.01% of the width, and
# leaves the east VSS column of the base grid (to x = 301.576) and the ring-out column inside.
set narrow_plane_width 301.704
set narrow_cut [expr {$plane_width - $narrow_plane_width}]

# The ingress strip becomes as wide as a slice, which keeps every north and south pin of it and
# ends it at the slices' east edge.
set narrow_ingress_width $slice_width
set narrow_ingress_cut [expr {$ingress_width - $narrow_ingress_width}]

# Moves the pins of the ports on the east edge west by a cut given in microns, and returns
# their names. The other pins keep their shapes.
proc move_east_pins {cut} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die_high [[$block getDieArea] xMax]
  set shift [expr {round($cut * $dbu)}]
  set moved {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set shapes {}
    set on_edge 0
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend shapes [list [$bpin getPlacementStatus] [$box getTechLayer] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {[$box xMax] >= $die_high} {
          set on_edge 1
        }
      }
    }
    if {!$on_edge} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
    foreach shape $shapes {
      lassign $shape status layer x_low y_low x_high y_high
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin $layer [expr {$x_low - $shift}] $y_low [expr {$x_high - $shift}] $y_high
      $bpin setPlacementStatus $status
    }
    lappend moved [$bterm getName]
  }
  return $moved
}
