set corner $::env(VIEW_CORNER)
set scripts_dir [file dirname [file normalize [info script]]]

# The partitions' views script reads no partition views, so a top's are read at the session's
# corner just before its database.
trace add execution read_db enter [list apply {{corner args} {read_partitions [list $corner]}} $corner]

# The chip routes over the plane on the tracks of the top layer that the top keeps free. The
# abstract writer merges the top's shapes there into blocks over those tracks too, so the layer's
# obstructions are written anew from the track grid and the straps. The other layers keep their
# shapes, since covering each used layer whole, as the partitions' abstracts do for the top,
# would also cover the supply pins on M9.
rename write_abstract_lef write_abstract_lef_merged
proc write_abstract_lef {args} {
  set lef [lindex $args end]
  write_abstract_lef_merged {*}[lsearch -all -inline -not -exact $args -bloat_occupied_layers]
  puts [exec python3 [file join $::scripts_dir open_chip_tracks.py] $lef \
    $::build_dir/final.def $::chip_track_layer $::chip_track_period 2>@1]
}

source [file join [file dirname $scripts_dir] flow common views.tcl]
