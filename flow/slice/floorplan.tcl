source [file join [file dirname [info script]] setup.tcl]

read_kit SS
read_verilog $build_dir/synth.v
link_design $design
read_sdc $sdc_file

# DIE AND ROWS
initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_inset $row_height [expr {$die_width - $core_inset}] [expr {$die_height - $row_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# BANKS
# Bank b = 8q + j sits in row q (0 south) at position j (west to east). Facing pairs
# (2k, 2k+1) form bus column k: the west bank is mirrored about y so that the pins of both
# face the pin channel, and the east bank is mirrored about x so that its read-data band
# sits at the top of the bank, away from the west bank's band at the bottom.
foreach inst [instances_of fakeram7_64x256] {
  set bank [generate_index $inst g_bank]
  set row [expr {$bank / 8}]
  set position [expr {$bank % 8}]
  set column [expr {$position / 2}]
  set x [lindex [column_span $column] 0]
  if {$row == 0} {
    set y $row_margin
  } else {
    set y $strip_high
  }
  if {$position % 2 == 0} {
    place_macro_at $inst $x $y MY
  } else {
    place_macro_at $inst [expr {$x + $bank_width + $pin_channel}] $y MX
  }
}

set dbu [[ord::get_db_block] getDbUnitsPerMicron]

# TIMESTAMP MACROS
# Macro m sits in the logic strip above bus column m, in the western half of the slice at
# the west end of its column and in the eastern half at the east end, pins facing west.
foreach inst [instances_of fakeregfile_64x64] {
  set column [generate_index $inst g_stamp]
  set master [$inst getMaster]
  set width [expr {[$master getWidth] / double($dbu)}]
  set height [expr {[$master getHeight] / double($dbu)}]
  lassign [column_span $column] low high
  set inset [lindex $stamp_inset $column]
  if {$column < 2} {
    set x [expr {$low + $inset}]
  } else {
    set x [expr {$high - $inset - $width}]
  }
  set y [expr {($strip_low + $strip_high - $height) / 2}]
  place_macro_at $inst $x $y R0
}

# ROWS AND TAPS
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# PINS
# Each bus column k takes bus k and the departure and occupancy bits of the inputs on that
# bus (4k to 4k+3) and of output k, on its south edge.
for {set k 0} {$k < 4} {incr k} {
  lassign [column_span $k] column_low column_high
  set pins [list "bus_valid\[$k\]"]
  lappend pins {*}[bus_bits bus_dest [expr {2 * $k + 1}] [expr {2 * $k}]]
  lappend pins {*}[bus_bits bus_time [expr {16 * $k + 15}] [expr {16 * $k}]]
  lappend pins {*}[bus_bits bus_data [expr {256 * $k + 255}] [expr {256 * $k}]]
  lappend pins "dep_valid\[$k\]"
  lappend pins {*}[bus_bits dep_input [expr {4 * $k + 3}] [expr {4 * $k}]]
  lappend pins {*}[bus_bits col_occ_count [expr {9 * $k + 8}] [expr {9 * $k}]]
  lappend pins {*}[bus_bits row_part_occ [expr {28 * $k + 27}] [expr {28 * $k}]]
  lappend pins {*}[bus_bits row_total_occ [expr {36 * $k + 35}] [expr {36 * $k}]]
  if {$k == 3} {
    lappend pins dep_ready
  }
  place_edge_pins south $pin_layer_vertical $column_low $column_high $pins

  set pins [list "egr_valid\[$k\]"]
  lappend pins {*}[bus_bits egr_data [expr {64 * $k + 63}] [expr {64 * $k}]]
  lappend pins "egr_credit\[$k\]"
  if {$k == 3} {
    lappend pins egr_ready
  }
  place_edge_pins north $pin_layer_vertical $column_low $column_high $pins
}

set pins {core_clk core_rst_n ring_clk ring_rst_n}
lappend pins {*}[bus_bits time_now 15] ring_in_valid {*}[bus_bits ring_in_data 15] ring_in_ready
lappend pins scan_en {*}[bus_bits scan_in 3] {*}[bus_bits scan_out 3]
place_edge_pins west $pin_layer_horizontal [expr {$strip_low + 2}] [expr {$strip_high - 2}] $pins
place_edge_pins east $pin_layer_horizontal [expr {$strip_low + 2}] [expr {$strip_high - 2}] \
  [list ring_out_valid {*}[bus_bits ring_out_data 15]]

# SCAN FLOPS
puts "scan flops: [swap_scan_flops scan_en]"

# POWER
source [file join [file dirname [info script]] pdn.tcl]

write_db $build_dir/floorplan.odb
write_def $build_dir/floorplan.def
