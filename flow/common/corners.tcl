# Timing corners of the flow after placement: slow and fast for repair, typical for clock slew.
set corner_libraries {slow SS fast FF typical TT}

proc read_kit_corners {corners} {
  global tech_lef cell_lefs macro_lefs corner_libraries
  define_corners {*}$corners
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  foreach corner $corners {
    foreach lib [kit_libs [dict get $corner_libraries $corner]] {
      read_liberty -corner $corner $lib
    }
  }
}

# Decap first, then plain fill for the gaps that no decap fits, in every threshold flavor that
# the rows hold.
set fill_cells {}
foreach flavor {R L SL} {
  foreach base {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${base}_ASAP7_75t_$flavor
  }
}
