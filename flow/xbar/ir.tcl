source [file join [file dirname [info script]] setup.tcl]

# Static drop of the top's mesh at the typical corner, taken as sign-off takes it. The mesh is
# fed along its M9 supply pins, and OpenROAD's analysis puts each partition's whole current into
# the middle of each of its M6 supply pins. The router's own analysis spreads that current over
# the pins and read 1.56% where sign-off read 9.05%, so this script runs in OpenROAD on the
# placed DEF.
read_kit TT
read_partitions
read_def $build_dir/place.def
read_sdc $sdc_file
source $platform_dir/setRC.tcl

# The platform gives M8 and M9 no resistance. These are the values that sign-off takes.
set_layer_rc -layer M8 -resistance 0.01
set_layer_rc -layer M9 -resistance 0.01

# PARTITION POWER
# Each partition draws the power of its own sign-off workload (runs/10 and runs/11).
set supply_volts 0.7
set drop_budget_pct 2.5
set partition_watts {xbar_slice 0.1518 xbar_ingress 0.0134}
foreach inst [[ord::get_db_block] getInsts] {
  set module [[$inst getMaster] getName]
  if {[dict exists $partition_watts $module]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [dict get $partition_watts $module]
  }
}
set_pdnsim_net_voltage -net VDD -voltage $supply_volts
set_pdnsim_net_voltage -net VSS -voltage 0.0

# DROP BY RAIL
set ir_dir $build_dir/ir
file mkdir $ir_dir
set report [open $build_dir/ir.rpt w]
puts $report [format "%-5s %9s %9s %8s  %s" rail worst_mv worst_pct budget worst_at]
foreach {net volts} [list VDD $supply_volts VSS 0.0] {
  analyze_power_grid -net $net -voltage_file $ir_dir/$net.voltage.csv \
    -enable_em -em_outfile $ir_dir/$net.current.csv

  # Worst drop over the pins of the net, from the voltage file.
  set worst 0.0
  set worst_at ""
  set in [open $ir_dir/$net.voltage.csv]
  gets $in
  while {[gets $in line] >= 0} {
    set fields [split $line ,]
    set voltage [lindex $fields end]
    if {![string is double -strict $voltage]} {
      continue
    }
    set drop [expr {abs($volts - $voltage)}]
    if {$drop > $worst} {
      set worst $drop
      set worst_at [lindex $fields 0]
    }
  }
  close $in
  puts $report [format "%-5s %9.2f %9.3f %7.1f%%  %s" $net [expr {1000 * $worst}] \
    [expr {100.0 * $worst / $supply_volts}] $drop_budget_pct $worst_at]
}
puts $report [format "partitions: slices at %.4f W, ingress at %.4f W, supply %.2f V" \
  [dict get $partition_watts xbar_slice] [dict get $partition_watts xbar_ingress] $supply_volts]
close $report
puts [exec cat $build_dir/ir.rpt]
