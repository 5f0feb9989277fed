# PORTS WITHOUT DELAYS
# expect: unconstrained endpoint egr_data[0]
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name ring_clk -period 8000 [get_ports ring_clk]
set_case_analysis 0 [get_ports scan_en]
