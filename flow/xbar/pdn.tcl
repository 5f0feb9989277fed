add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# TOP GRID
# M7 straps are the via columns from the M8 and M9 mesh down to the partitions' M6 pins,
# and feed the rails of the channels on their way. No signal runs above M7.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# M7 VIA COLUMNS
# Sign-off draws a partition's whole current from the middle of each of its M6 supply pins, so
# one pair of columns stands 0.32 um either side of the slices' pin middle, and one more pair
# about the ingress partition's. The rails of the rows beside the partitions, dense with port
# buffers, dropped up to 37 mV between pairs 25 um apart, and 67 mV at their east end 23 um past
# the last pair, so the pairs stand 12.5 um apart and one more pair closes the rows' east end.
set slice_middle [expr {$plane_margin_x + $slice_width / 2}]
set ingress_middle [expr {$plane_margin_x + $ingress_width / 2}]
set rows_end [expr {$east_strip_low - 1.0}]
set column_width 0.544
set column_gap 0.096
set column_pitch 12.5
set column_reach [expr {($column_width + $column_gap) / 2}]
add_pdn_stripe -grid core -layer M7 -width $column_width -spacing $column_gap -pitch $column_pitch \
  -offset [expr {fmod($slice_middle - $column_reach - $core_inset, $column_pitch)}] -starts_with POWER
foreach middle [list $ingress_middle $rows_end] {
  add_pdn_stripe -grid core -layer M7 -width $column_width -spacing $column_gap -pitch $column_pitch \
    -offset [expr {$middle - $column_reach - $core_inset}] -starts_with POWER -number_of_straps 1
}

# M8 MESH
# Thirty pairs in the height of a slice and its channel, so every slice's pins lie at the same
# place against them. The VDD strap sits above the middle VDD pin row, and the VSS strap as far
# below a VSS pin, which keeps every pin within 1.64 um of the middle of a strap of its rail.
proc pin_rows {cell net} {
  global dbu
  set rows {}
  foreach mterm [[[ord::get_db] findMaster $cell] getMTerms] {
    if {[$mterm getName] eq $net} {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          lappend rows [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        }
      }
    }
  }
  return [lsort -real $rows]
}
set power_rows [pin_rows xbar_slice VDD]
set power_middle [expr {$slice_y0 + ([lindex $power_rows 0] + [lindex $power_rows end]) / 2}]
set pin_gap [expr {[lindex $power_rows 0] - [lindex [pin_rows xbar_slice VSS] 0]}]
set mesh_width 1.6
set mesh_pitch [expr {($slice_height + $channel_height) / 30}]
set power_strap [expr {$power_middle + ($mesh_pitch / 2 - $pin_gap) / 2}]
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing [expr {$mesh_pitch / 2 - $mesh_width}] \
  -pitch $mesh_pitch -offset [expr {fmod($power_strap - $mesh_pitch / 2 - $row_height, $mesh_pitch)}]

# M9 PINS
# A strap of each rail beside the column pairs of the pin middles, at the spacing of straps over
# 1 um wide.
set strap_width 1.6
set strap_gap 1.0
set strap_pitch 25.0
set strap_reach [expr {($strap_width + $strap_gap) / 2}]
add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing $strap_gap -pitch $strap_pitch \
  -offset [expr {fmod($slice_middle - $strap_reach - $core_inset, $strap_pitch)}] -starts_with POWER
add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing $strap_gap -pitch $strap_pitch \
  -offset [expr {$ingress_middle - $strap_reach - $core_inset}] -starts_with POWER -number_of_straps 1

# VIAS
add_pdn_connect -grid core -layers {M1 M2}
# The stacks' V6 cuts stood 34 nm apart, where the rules want 45 (7,524 markers at sign-off).
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# PARTITION GRID
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {xbar_slice xbar_ingress}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

pdngen

# A supply net in pieces stops the flow here.
foreach net {VDD VSS} {
  check_power_grid -net $net
}
