source [file join [file dirname [file dirname [file normalize [info script]]]] $::env(LEVEL) setup.tcl]

read_kit SS
if {$::env(LEVEL) eq "xbar"} {
  read_partitions
}
read_db $build_dir/route.odb
check_placement -verbose
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells [concat [list $tap_cell] $fill_cells] $build_dir/final.v
