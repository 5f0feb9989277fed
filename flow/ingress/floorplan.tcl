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
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

# PINS
# Input i's pins form one group on the south edge, west to east, all of them west of the
# east strip. The pins towards the slices sit under the bus columns of the slices above:
# column k takes bus k, the departure and occupancy bits of output k of every slice, and the
# row totals of the inputs on bus k.
set group_width [expr {$slice_width / 16.0}]
for {set i 0} {$i < 16} {incr i} {
  set pins [list "ing_valid\[$i\]"]
  lappend pins {*}[bus_bits ing_data [expr {64 * $i + 63}] [expr {64 * $i}]]
  lappend pins {*}[bus_bits ing_credit [expr {16 * $i + 15}] [expr {16 * $i}]]
  lappend pins {*}[bus_bits ing_row_occ [expr {9 * $i + 8}] [expr {9 * $i}]]
  lappend pins {*}[bus_bits ing_col_occ [expr {9 * $i + 8}] [expr {9 * $i}]]
  if {$i == 15} {
    lappend pins ing_ready
  }
  place_edge_pins south $pin_layer_vertical [expr {$i * $group_width}] [expr {($i + 1) * $group_width}] $pins
}

for {set k 0} {$k < 4} {incr k} {
  lassign [column_span $k] column_low column_high
  set pins [list "bus_valid\[$k\]"]
  lappend pins {*}[bus_bits bus_dest [expr {4 * $k + 3}] [expr {4 * $k}]]
  lappend pins {*}[bus_bits bus_time [expr {16 * $k + 15}] [expr {16 * $k}]]
  lappend pins {*}[bus_bits bus_data [expr {256 * $k + 255}] [expr {256 * $k}]]
  # Column k of every slice carries local output k, which is plane output 4k + s of slice s.
  for {set s 0} {$s < 4} {incr s} {
    set output [expr {4 * $k + $s}]
    lappend pins "dep_valid\[$output\]"
    lappend pins {*}[bus_bits dep_input [expr {4 * $output + 3}] [expr {4 * $output}]]
    lappend pins {*}[bus_bits col_occ_count [expr {9 * $output + 8}] [expr {9 * $output}]]
  }
  lappend pins {*}[bus_bits row_total_occ [expr {36 * $k + 35}] [expr {36 * $k}]]
  lappend pins "dep_ready\[$k\]"
  place_edge_pins north $pin_layer_vertical $column_low $column_high $pins
}

set pins {core_clk core_rst_n ring_clk ring_rst_n}
lappend pins {*}[bus_bits time_now 15] ring_in_valid {*}[bus_bits ring_in_data 15] ring_in_ready
lappend pins scan_en {*}[bus_bits scan_in 3] {*}[bus_bits scan_out 3]
place_edge_pins west $pin_layer_horizontal 1.0 [expr {$die_height - 1.0}] $pins
place_edge_pins east $pin_layer_horizontal 1.0 [expr {$die_height - 1.0}] \
  [list ring_out_valid {*}[bus_bits ring_out_data 15]]

# SCAN FLOPS
puts "scan flops: [swap_scan_flops scan_en]"

# POWER
source [file join [file dirname [info script]] pdn.tcl]

write_db $build_dir/floorplan.odb
write_def $build_dir/floorplan.def
