source flow/common/kit.tcl
source flow/common/macros.tcl
read_db $::env(FAULTS_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# BANK NOT MIRRORED
# expect: banks 0 and 1 have their read-data pins at the same height
foreach inst [instances_of fakeram7_64x256] {
  if {[generate_index $inst g_bank] == 1} {
    set box [$inst getBBox]
    $inst setPlacementStatus PLACED
    place_macro -macro_name [$inst getName] -orientation R0 -exact \
      -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
  }
}

# BUS PIN ON THE WRONG EDGE
# expect: bus 1: bus_data[300] is on the north edge, not south
set die [$block getDieArea]
place_pin -pin_name {bus_data[300]} -layer M5 -force_to_die_boundary \
  -location [list 100.0 [expr {[$die yMax] / double($dbu)}]]

# PLAIN FLOP
# expect: is a DFFHQNx1_ASAP7_75t_R, not a scan flop
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "SDFHx1_ASAP7_75t_R"} {
    set name [$inst getName]
    set location [$inst getLocation]
    set connections {}
    foreach pin {CLK D QN} {
      lappend connections $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_R] $name]
    foreach {pin net} $connections {
      [$flop findITerm $pin] connect $net
    }
    $flop setLocation {*}$location
    $flop setPlacementStatus PLACED
    break
  }
}

# ROW UNDER A BANK
# expect: enters the keep-out of
set row [lindex [$block getRows] 0]
set bank [lindex [instances_of fakeram7_64x256] 0]
set box [$bank getBBox]
odb::dbRow_create $block ROW_IN_KEEPOUT [$row getSite] [$box xMin] [$box yMin] R0 HORIZONTAL 20 [$row getSpacing]

write_db $::env(FAULTS_OUT)
