source [file join [file dirname [info script]] setup.tcl]

read_kit SS
read_partitions
read_verilog $build_dir/synth.v
link_design $design
read_sdc $sdc_file

# DIE AND ROWS
initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_inset $row_height [expr {$die_width - $core_inset}] [expr {$die_height - $row_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# PARTITIONS
# The ingress partition lies along the south edge, the four slices stacked above it with
# one channel below each.
set block [ord::get_db_block]
place_macro_at [$block findInst u_ingress] $plane_margin_x $ingress_y R0
for {set s 0} {$s < 4} {incr s} {
  place_macro_at [$block findInst u_slice$s] $plane_margin_x [slice_origin_y $s] R0
}

# ROWS AND TAPS
# The east strip takes no top cells, so the rows stop at its west edge.
set dbu [$block getDbUnitsPerMicron]
set strip_x [expr {round($east_strip_low * $dbu)}]
set ring_column_low [expr {round(([slice_origin_y 3] + $row_margin + $bank_height) * $dbu)}]
set ring_column_high [expr {round(([slice_origin_y 3] + $slice_height - $row_margin - $bank_height) * $dbu)}]
set ring_column_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $ring_column_low && [$box yMax] <= $ring_column_high} {
    lappend ring_column_rows [list [$row getName] [$row getSite] [lindex [$row getOrigin] 1] [$row getOrient] [$row getSpacing]]
  }
  if {[[$row getBBox] xMax] <= $strip_x} {
    continue
  }
  set name [$row getName]
  set site [$row getSite]
  lassign [$row getOrigin] x y
  set orientation [$row getOrient]
  set spacing [$row getSpacing]
  set sites [expr {($strip_x - $x) / $spacing}]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site $x $y $orientation HORIZONTAL $sites $spacing
  }
}

# Rows stop one row short of the partitions. The default halo of 2 um left the 3.24 um north
# and south margins without rows, so the buffers at slice 3's egress pins and at the ingress
# strip's outer pins went into the nearest channel, up to 140 um away across a partition. With
# no halo, the rails at the partitions' edges lay on their obstructions.
set partition_halo $row_height
cut_rows -halo_width_x 0 -halo_width_y $partition_halo

# The rows left in the west margin beside the partitions go too. Legalization put about 5,000
# repeaters of the buses into that 3 um column, and their wires overflowed it by 900% at routing.
set margin_x [expr {round($plane_margin_x * $dbu)}]
foreach row [$block getRows] {
  if {[[$row getBBox] xMax] <= $margin_x} {
    odb::dbRow_destroy $row
  }
}

# RING-OUT COLUMN
# Beside slice 3's ring-out pins, rows reach into the first few microns of the east strip, which
# the narrowed revision keeps, so that the ring-out buffers stand at the pins. With the nearest
# rows in the channels, up to 140 um away, those pins drove the whole wire, with slews up to
# 905 ps (runs/12). The rows are added after the cut, which leaves a row that spans a whole
# partition and sticks out on both sides uncut. They begin one site clear of the slice, whose
# obstructions the rails of rows at its edge touched.
foreach row $ring_column_rows {
  lassign $row name site y orientation spacing
  set sites [expr {round($ring_column_width * $dbu) / $spacing - 1}]
  odb::dbRow_create $block ${name}_ring $site [expr {$strip_x + $spacing}] $y $orientation HORIZONTAL $sites $spacing
}
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x 0 -halo_width_y $partition_halo

# PINS
# Input i's pins lie right under the ingress partition's group for input i. Output j leaves
# slice j mod 4 along the whole of bus column j / 4, so its group takes a quarter of that
# column's width, and the outputs run 0 to 15 west to east. Groups spread evenly over the
# width with contiguous outputs per slice sent up to 220 um of every egress wire east-west
# through the channels, and missed the budget by about 240 ps. Neither group goes into the
# east strip.
set group_width [expr {$slice_width / 16.0}]
for {set i 0} {$i < 16} {incr i} {
  set low [expr {$plane_margin_x + $i * $group_width}]
  set pins [list "ing_valid\[$i\]"]
  lappend pins {*}[bus_bits ing_data [expr {64 * $i + 63}] [expr {64 * $i}]]
  lappend pins {*}[bus_bits ing_credit [expr {16 * $i + 15}] [expr {16 * $i}]]
  lappend pins {*}[bus_bits ing_row_occ [expr {9 * $i + 8}] [expr {9 * $i}]]
  lappend pins {*}[bus_bits ing_col_occ [expr {9 * $i + 8}] [expr {9 * $i}]]
  if {$i == 15} {
    lappend pins ing_ready
  }
  place_edge_pins south $pin_layer_vertical $low [expr {$low + $group_width}] $pins

  lassign [column_span [expr {$i / 4}]] column_low column_high
  set quarter [expr {($column_high - $column_low) / 4.0}]
  set low [expr {$plane_margin_x + $column_low + ($i % 4) * $quarter}]
  set pins [list "egr_valid\[$i\]"]
  lappend pins {*}[bus_bits egr_data [expr {64 * $i + 63}] [expr {64 * $i}]]
  lappend pins "egr_credit\[$i\]"
  if {$i == 15} {
    lappend pins egr_ready
  }
  place_edge_pins north $pin_layer_vertical $low [expr {$low + $quarter}] $pins
}

# West pins sit at the middle channel, so the clocks and time reach every partition from
# the middle of the stack. Ring out leaves at the height of slice 3's east pins.
set pins {core_clk core_rst_n ring_clk ring_rst_n}
lappend pins {*}[bus_bits time_now 15] ring_in_valid {*}[bus_bits ring_in_data 15] ring_in_ready
lappend pins scan_en {*}[bus_bits scan_in 3] {*}[bus_bits scan_out 3]
set channel_low [expr {[slice_origin_y 1] + $slice_height}]
place_edge_pins west $pin_layer_horizontal [expr {$channel_low + 1}] [expr {$channel_low + $channel_height - 1}] $pins
set strip_low [expr {[slice_origin_y 3] + $row_margin + $bank_height}]
set strip_high [expr {[slice_origin_y 3] + $slice_height - $row_margin - $bank_height}]
place_edge_pins east $pin_layer_horizontal [expr {$strip_low + 2}] [expr {$strip_high - 2}] \
  [list ring_out_valid {*}[bus_bits ring_out_data 15]]

# SCAN FLOPS
puts "scan flops: [swap_scan_flops scan_en]"

# POWER
source [file join [file dirname [info script]] pdn.tcl]

# CHIP TRACKS
set layer [[ord::get_db_tech] findLayer $chip_track_layer]
set half_width [expr {[$layer getWidth] / 2}]
foreach grid [$block getTrackGrids] {
  if {[$grid getTechLayer] ne $layer} {
    continue
  }
  set index 0
  foreach x [$grid getGridX] {
    if {$index % $chip_track_period == 0} {
      odb::dbObstruction_create $block $layer [expr {$x - $half_width}] 0 \
        [expr {$x + $half_width}] [expr {round($die_height * $dbu)}]
    }
    incr index
  }
}

write_db $build_dir/floorplan.odb
write_def $build_dir/floorplan.def
