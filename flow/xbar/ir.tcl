source [file join [file dirname [info script]] setup.tcl]

# Static drop of the top's own mesh at the typical corner, with the partitions drawing their
# planned power through their M6 supply pins.
read_kit TT
read_partitions
read_db $build_dir/place.odb
read_sdc $sdc_file
source $platform_dir/setRC.tcl

# The platform gives M8 and M9 no resistance. These are the values that sign-off takes.
set_layer_rc -layer M8 -resistance 0.01
set_layer_rc -layer M9 -resistance 0.01

# PLANNED POWER
set supply_volts 0.7
set drop_budget_pct 2.5
set slice_watts 0.110
set ingress_watts 0.017
for {set s 0} {$s < 4} {incr s} {
  set_pdnsim_inst_power -inst u_slice$s -power $slice_watts
}
set_pdnsim_inst_power -inst u_ingress -power $ingress_watts
set_pdnsim_net_voltage -net VDD -voltage $supply_volts
set_pdnsim_net_voltage -net VSS -voltage 0.0

# BUMPS
# Each rail has a bump every 50 um in both directions, on every other one of its M9 straps and
# centred on one of its M8 straps, so that the pad sits on a crossing. The ground bumps take the
# M9 straps between the supply bumps' and lie about 35 um north of them, which leaves the north
# end of slice 3 nearer a ground row than a stagger of 25 um does. A bump feeds its M9 strap
# at seven points over the 16 um of the pad.
set pad_size 16.0
set feed_offsets {-7.5 -5.0 -2.5 0.0 2.5 5.0 7.5}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ir_dir $build_dir/ir
file mkdir $ir_dir

proc strap_centres {net layer_name} {
  global dbu
  set centres {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne $layer_name} {
        continue
      }
      if {[[$wire getTechLayer] getDirection] eq "VERTICAL"} {
        lappend centres [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $dbu}]
      } else {
        lappend centres [expr {([$wire yMin] + [$wire yMax]) / 2.0 / $dbu}]
      }
    }
  }
  return [lsort -unique -real $centres]
}

set report [open $build_dir/ir.rpt w]
puts $report [format "%-5s %7s %7s %9s %9s %8s" rail bumps points worst_mv worst_pct budget]
set die_top [expr {[[$block getDieArea] yMax] / double($dbu)}]
foreach {net volts first_column first_row} [list VDD $supply_volts 0 0 VSS 0.0 1 3] {
  set columns [strap_centres [$block findNet $net] M9]
  set rows [strap_centres [$block findNet $net] M8]
  set out [open $ir_dir/$net.vsrc w]
  set bumps 0
  set points 0
  for {set i $first_column} {$i < [llength $columns]} {incr i 2} {
    for {set j $first_row} {$j < [llength $rows]} {incr j 4} {
      set y [lindex $rows $j]
      if {$y < $pad_size / 2 || $y > $die_top - $pad_size / 2} {
        continue
      }
      incr bumps
      foreach offset $feed_offsets {
        puts $out [format "%.3f, %.3f, 1.6, %.3f" [lindex $columns $i] [expr {$y + $offset}] $volts]
        incr points
      }
    }
  }
  close $out

  analyze_power_grid -net $net -vsrc $ir_dir/$net.vsrc -voltage_file $ir_dir/$net.voltage.csv \
    -enable_em -em_outfile $ir_dir/$net.current.csv

  # Worst drop over the pins of the net, from the voltage file.
  set worst 0.0
  set in [open $ir_dir/$net.voltage.csv]
  gets $in
  while {[gets $in line] >= 0} {
    set fields [split $line ,]
    set voltage [lindex $fields end]
    if {![string is double -strict $voltage]} {
      continue
    }
    set worst [expr {max($worst, abs($volts - $voltage))}]
  }
  close $in
  set worst_pct [expr {100.0 * $worst / $supply_volts}]
  puts $report [format "%-5s %7d %7d %9.2f %9.3f %7.1f%%" $net $bumps $points [expr {1000 * $worst}] \
    $worst_pct $drop_budget_pct]
}
puts $report [format "partitions: %d slices at %.3f W, ingress at %.3f W, supply %.2f V" 4 $slice_watts $ingress_watts $supply_volts]
close $report
puts [exec cat $build_dir/ir.rpt]
