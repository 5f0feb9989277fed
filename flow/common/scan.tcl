# Swaps every flip-flop for its scan twin, with the scan enable on SE and the scan input left
# open until the chains are stitched after placement. Returns the number of flops swapped.
proc swap_scan_flops {scan_enable} {
  global scan_twins
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [$block findNet $scan_enable]
  if {$enable_net eq "NULL"} {
    error "no scan enable net $scan_enable"
  }
  set count 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^([A-Z]+x[0-9]+)(_ASAP7_75t_[A-Z]+)$} $master_name -> base flavor]} {
      continue
    }
    if {![dict exists $scan_twins $base]} {
      continue
    }
    set twin [$db findMaster [dict get $scan_twins $base]$flavor]
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$iterm isSpecial]} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set new [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
      [$new findITerm $pin] connect $net
    }
    [$new findITerm SE] connect $enable_net
    incr count
  }
  return $count
}
