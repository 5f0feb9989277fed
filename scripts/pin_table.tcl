set level $::env(LEVEL)
source [file join [file dirname [file dirname [file normalize [info script]]]] flow $level setup.tcl]

read_kit SS
if {[info procs read_partitions] ne ""} {
  read_partitions
}
read_db $build_dir/final.odb
set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc um {value} {
  global scale
  return [format %.3f [expr {double($value) / $scale}]]
}

# One row for each shape of a pin, with its lower left corner. A supply strap that touches no
# die edge is listed as inside.
set out [open $::env(PIN_TABLE) w]
puts $out "name,direction,edge,layer,x,y,width,height"
set terms [lmap bterm [$block getBTerms] { list [$bterm getName] $bterm }]
foreach term [lsort -dictionary -index 0 $terms] {
  lassign $term name bterm
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set edges {}
      if {[$box xMin] <= [$die xMin]} { lappend edges west }
      if {[$box xMax] >= [$die xMax]} { lappend edges east }
      if {[$box yMin] <= [$die yMin]} { lappend edges south }
      if {[$box yMax] >= [$die yMax]} { lappend edges north }
      if {[llength $edges] == 0} {
        set edges inside
      }
      set row [list $name [string tolower [$bterm getIoType]] [join $edges /] [[$box getTechLayer] getName] \
        [um [$box xMin]] [um [$box yMin]] [um [$box getDX]] [um [$box getDY]]]
      puts $out [join $row ,]
    }
  }
}
close $out
