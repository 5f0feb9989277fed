# KIT FILES
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set threshold_flavors {RVT LVT SLVT}

set cell_lefs {}
foreach flavor {R L SL} {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
set macro_names {fakeram7_64x256 fakeregfile_64x64}
set macro_lefs {}
foreach name $macro_names {
  lappend macro_lefs $platform_dir/lef/$name.lef
}

# Macro views are typical only, so every corner reads the same file.
proc kit_libs {corner} {
  global lib_dir threshold_flavors macro_names
  set files {}
  foreach flavor $threshold_flavors {
    lappend files $lib_dir/asap7sc7p5t_SEQ_${flavor}_${corner}_nldm_220123.lib
    lappend files $lib_dir/asap7sc7p5t_INVBUF_${flavor}_${corner}_nldm_220122.lib.gz
    foreach group {AO OA SIMPLE} {
      lappend files $lib_dir/asap7sc7p5t_${group}_${flavor}_${corner}_nldm_211120.lib.gz
    }
  }
  foreach name $macro_names {
    lappend files $lib_dir/$name.lib
  }
  return $files
}

# CELL CHOICE
# DFFHQx4 and DFFLQx4 have no scan twin, and the ICG cells come only from the clock gate wrapper.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}

set tap_cell TAPCELL_ASAP7_75t_R
set site_name asap7sc7p5t
set row_height 0.270
# Rows stop short of the die edges, so the rails neither become supply pins nor lose their vias there.
set core_inset 0.216
set site_width 0.054

# SCAN TWINS
set scan_twins {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
  DFFLQNx1 SDFLx1
  DFFLQNx2 SDFLx2
  DFFLQNx3 SDFLx3
}

proc read_kit {corner} {
  global tech_lef cell_lefs macro_lefs
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  foreach lib [kit_libs $corner] {
    read_liberty $lib
  }
}
