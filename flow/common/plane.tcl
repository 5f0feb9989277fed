# Partition edges lie on the placement rows and on the M5 and M7 tracks of the top, so that
# their pins line up with the top's tracks.

# SLICE OUTLINE
set slice_width 295.056
set slice_height 149.04

# BANK ARRAY
# Four bus columns, each a facing pair of banks with the pin channel between them.
set bank_width 33.25
set bank_height 46.8
set column_margin 1.0
set pin_channel 6.0
set column_gap 1.0
set row_margin 1.08
set column_width [expr {2 * $bank_width + $pin_channel}]
set column_pitch [expr {$column_width + $column_gap}]

# West and east edges of bus column k, in partition coordinates.
proc column_span {k} {
  global column_margin column_pitch column_width
  set low [expr {$column_margin + $k * $column_pitch}]
  return [list $low [expr {$low + $column_width}]]
}

# INGRESS OUTLINE
set ingress_width 314.064
set ingress_height 21.6

# PLANE DIE
# The east strip holds no top logic, so the narrowed revision can cut it away unchanged.
set plane_width 321.0
set plane_margin_x 3.456
set plane_margin_y 3.24
set channel_height 11.88
set east_strip_low [expr {$plane_margin_x + $slice_width}]
set ingress_y $plane_margin_y
set slice_y0 [expr {$ingress_y + $ingress_height + $channel_height}]
set plane_height [expr {$slice_y0 + 4 * $slice_height + 3 * $channel_height + $plane_margin_y}]

proc slice_origin_y {s} {
  global slice_y0 slice_height channel_height
  return [expr {$slice_y0 + $s * ($slice_height + $channel_height)}]
}
