set corner $::env(VIEW_CORNER)

# The partitions' views script reads no partition views, so a top's are read at the session's
# corner just before its database.
trace add execution read_db enter [list apply {{corner args} {read_partitions [list $corner]}} $corner]

# The chip routes over the plane on every third M7 track, so a top's abstract keeps its shapes as
# they stand. Covering each used layer whole, as the partitions' abstracts do for the top, would
# close M7 to the chip.
rename write_abstract_lef write_abstract_lef_covered
proc write_abstract_lef {args} {
  write_abstract_lef_covered {*}[lsearch -all -inline -not -exact $args -bloat_occupied_layers]
}

source [file join [file dirname [file dirname [file normalize [info script]]]] flow common views.tcl]
