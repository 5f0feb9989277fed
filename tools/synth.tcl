source flow/common/kit.tcl

set top $::env(SYNTH_TOP)
set out_dir $::env(SYNTH_OUT_DIR)
set ::env(SIGNOFF_MODE) func
set_thread_count $::env(THREADS)

# LIBRARIES
foreach lib [kit_libs SS] {
  read_liberty $lib
}
read_lef -tech $tech_lef
read_lef -library [concat $cell_lefs $macro_lefs]
set_dont_use $dont_use_cells

# DESIGN
set blackbox_options {}
foreach module $::env(SYNTH_BLACKBOXES) {
  lappend blackbox_options -blackbox $module
}
read_rtl -top $top {*}$blackbox_options $::env(SYNTH_RTL)

# Registers keep their RTL names and are never merged or inverted, so the scan swap, the
# equivalence check and the sign-off register checks all see the RTL's registers.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# SYNTHESIS
synthesize -stages $out_dir/stages
report_results > $out_dir/synth.results.rpt
report_cell_usage > $out_dir/synth.cells.rpt
report_checks -path_count 20 > $out_dir/synth.timing.rpt
write_netlist $out_dir/synth.v
