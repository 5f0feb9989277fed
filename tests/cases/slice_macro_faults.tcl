source flow/common/kit.tcl
source flow/common/macros.tcl
read_db $::env(FAULTS_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set banks [dict create]
foreach inst [instances_of fakeram7_64x256] {
  $inst setPlacementStatus PLACED
  dict set banks [generate_index $inst g_bank] $inst
}

# BANK ON ITS PAIR
# expect: overlaps
lassign [[dict get $banks 1] getLocation] x y
[dict get $banks 0] setLocation [expr {$x - 10 * $dbu}] $y

# BANK OFF THE GRID
# expect: is off the track grid
lassign [[dict get $banks 2] getLocation] x y
[dict get $banks 2] setLocation $x [expr {$y + 1}]

# BANK OUTSIDE THE CORE
# expect: is outside the core
lassign [[dict get $banks 3] getLocation] x y
[dict get $banks 3] setLocation $x [expr {-5 * $dbu}]

write_db $::env(FAULTS_OUT)
