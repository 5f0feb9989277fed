set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
  error "unknown mode $mode"
}

# Shift mode gives every port 40% of its 10 ns period.
proc port_budget {mode func_ps} {
  if {$mode eq "shift"} {
    return 4000
  }
  return $func_ps
}

# CLOCKS
if {$mode eq "shift"} {
  set core_period 10000
  set ring_period 10000
} else {
  set core_period 1000
  set ring_period 8000
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
if {$mode eq "shift"} {
  # Shift mode holds the scan enable high, so every flop takes its scan input and every clock gate is open.
  set_case_analysis 1 [get_ports scan_en]
} else {
  # Functional mode holds the scan enable low, so the clock gates follow their functional enables.
  set_case_analysis 0 [get_ports scan_en]
}

# DERATES
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set ring [at_mean_arrival ring_clk]

# INGRESS PIPELINES
set pipeline_inputs [get_ports {ing_valid* ing_data*}]
set pipeline_outputs [get_ports {ing_credit* ing_row_occ* ing_col_occ* ing_ready}]
set_input_delay {*}$core -max [port_budget $mode 550] $pipeline_inputs
set_input_delay {*}$core -min 0 $pipeline_inputs
set_output_delay {*}$core -max [port_budget $mode 600] $pipeline_outputs
set_output_delay {*}$core -min 0 $pipeline_outputs

# CELL BUSES
set bus_ports [get_ports {bus_valid* bus_dest* bus_data* bus_time*}]
set_output_delay {*}$core -max [port_budget $mode 500] $bus_ports
set_output_delay {*}$core -min 0 $bus_ports

# DEPARTURES, OCCUPANCY AND TIME
set slice_ports [get_ports {dep_valid* dep_input* dep_ready* row_total_occ* col_occ_count* time_now*}]
set_input_delay {*}$core -max [port_budget $mode 600] $slice_ports
set_input_delay {*}$core -min 0 $slice_ports

# CONFIGURATION RING
set ring_inputs [get_ports {ring_in_valid ring_in_data*}]
set ring_outputs [get_ports {ring_in_ready ring_out_valid ring_out_data*}]
set_input_delay {*}$ring -max [port_budget $mode [expr {0.45 * $ring_period}]] $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max [port_budget $mode [expr {0.45 * $ring_period}]] $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# SCAN
set core_scan_inputs [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2]}]
set_input_delay {*}$core -max [port_budget $mode 500] $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set_output_delay {*}$core -max [port_budget $mode 550] $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs
set_input_delay {*}$ring -max [port_budget $mode 500] [get_ports {scan_in[3]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[3]}]
set_output_delay {*}$ring -max [port_budget $mode 550] [get_ports {scan_out[3]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[3]}]

# CROSSINGS
# The configuration request enters the core domain through a two-flop synchronizer, so it needs only a bound.
set_max_delay 1000 -ignore_clock_latency -from [get_cells *.src_req*] -to [get_cells {*.dst_req_sync[0]*}]
set_false_path -hold -from [get_cells *.src_req*] -to [get_cells {*.dst_req_sync[0]*}]

# The held set leaves on the same ring edge as its request and is loaded two core cycles after the
# synchronizer first sees the request. One core period on these wires keeps the set ahead of it.
set_max_delay 1000 -ignore_clock_latency -from [get_cells *.src_hold*] -to [get_cells *.dst_data*]
set_false_path -hold -from [get_cells *.src_hold*] -to [get_cells *.dst_data*]

# The acknowledge returns to the ring domain through a two-flop synchronizer.
set_max_delay 1000 -ignore_clock_latency -from [get_cells *.dst_ack*] -to [get_cells {*.src_ack_sync[0]*}]
set_false_path -hold -from [get_cells *.dst_ack*] -to [get_cells {*.src_ack_sync[0]*}]

# The reload request after a core reset returns to the ring domain through a two-flop synchronizer.
set_max_delay 1000 -ignore_clock_latency -from [get_cells *.dst_loaded*] -to [get_cells {*.src_reload_sync[0]*}]
set_false_path -hold -from [get_cells *.dst_loaded*] -to [get_cells {*.src_reload_sync[0]*}]

# RESETS
# Both resets are asynchronous and enter only the reset synchronizers, which assert at once and release
# after two edges of their own clock. A bound of one core period keeps assertion within a cycle.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]
