read_db $::env(FAULTS_IN)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# SLVT OVER ITS SHARE
# expect: SLVT cells are
set cells [$block getInsts]
set swapped 0
foreach inst $cells {
  if {$swapped > 0.4 * [llength $cells]} {
    break
  }
  if {[regexp {^(.*_ASAP7_75t_)[RL]$} [[$inst getMaster] getName] -> stem]} {
    set twin [$db findMaster ${stem}SL]
    if {$twin ne "NULL"} {
      $inst swapMaster $twin
      incr swapped
    }
  }
}

# CELL AREA OVER THE TARGET
# expect: utilization
set buffer [$db findMaster BUFx12f_ASAP7_75t_R]
for {set i 0} {$i < 3000} {incr i} {
  odb::dbInst_create $block $buffer "extra_buffer_$i"
}

# EGRESS CREDIT ON THE SOUTH EDGE
# expect: port egr_credit[2] is on the south edge, not north
place_pin -pin_name {egr_credit[2]} -layer M5 -force_to_die_boundary -location {150.0 0.0}

write_db $::env(FAULTS_OUT)
